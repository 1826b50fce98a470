# ============================================================================
# synth.tcl : tm_part synthesis to ASAP7 LVT
# ============================================================================

yosys -import

set build     $::env(BUILD)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_lib   $build/lib/synth_seq.lib
set logic_lib $build/lib/synth_logic.lib

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# The SRAM and the clock gate are black boxes from their Liberty
read_liberty -lib $lib_dir/fakeregfile_128x64.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_slang --top tm_part {*}$::env(RTL_FILES)
hierarchy -check -top tm_part

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top tm_part -flatten -noabc
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Flip-flops take the names of the registers they hold, which placement,
# scan and timing reports then show
yosys rename -wire -suffix _reg {t:$_*DFF*}

# The libraries are copies without the barred cells, so DFFHQNx1 is the
# only flip-flop left and DFFHQx4, which has no scan twin, never appears
dfflibmap -liberty $seq_lib
opt

set constr $build/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

# Mapped for a target 60 ps inside the period, which placement and scan take.
# The script balances sums of products (&if -g) ahead of mapping, because the
# stock one keeps the injector's chained count compares as a 30-gate ripple.
set abc_script "+strash;ifraig;&get,-n;&st;&if,-g,-K,6;&synch2;&dch,-f;&nf,-D,880;&put;buffer;upsize,-D,880;dnsize,-D,880;stime,-p"
abc -D 880 -constr $constr -liberty $logic_lib -script $abc_script
opt_clean -purge

# ----------------------------------------------------------------------------
# Clean-up
# ----------------------------------------------------------------------------

setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check
tee -o $build/synth_stat.txt stat -liberty $seq_lib -liberty $logic_lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
