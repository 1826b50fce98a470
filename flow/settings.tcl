# ============================================================================
# settings.tcl : tm_part flow settings by stage
# ============================================================================

set design        tm_part
set platform      $::env(FLOW_HOME)/platforms/asap7
set threads       8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set tech_lef      $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master   fakeregfile_128x64
set sram_lef      $platform/lef/$sram_master.lef
set sram_lib      $platform/lib/NLDM/$sram_master.lib

set lib_groups    {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 \
                   SIMPLE_%_nldm_211120 SEQ_%_nldm_220123}
set flavours      {LVT SLVT}
set corner_tags   {slow SS fast FF}

set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQNx2* DFFHQNx3*
                   DFFASRHQN* DHL* DLL*}

set sdc_file      constraints/tm_part/func.sdc

set tap_master    TAPCELL_ASAP7_75t_L
set tie_low       TIELOx1_ASAP7_75t_L
set port_buffer   BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054

# Core of 3200 sites by 384 rows, 172.8 x 103.68 um (5:3)
set core_sites    3200
set core_rows     384
set die_margin    0.540

set strip_share   0.06

set sram_halo     2.160
set pair_channel  21.600

set south_layer   M5
set north_layer   M5
set pin_width     0.024
set pin_length    0.240
set south_pitch   0.480
set north_pitch   0.144

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width    0.018
set m5_width      0.120
set m5_pitch      2.700
set m6_width      0.288
set m6_pitch      5.400
set sram_m5_pitch 2.160

# Core straps stop 1.62 um from an SRAM, inside the 2.16 um placement halo,
# so that the last rail below and beside each SRAM still has its vias
set grid_halo     1.620

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain_flop    DFFHQNx1_ASAP7_75t_L
set scan_flop     SDFHx1_ASAP7_75t_L
set chain_count   8

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_layer     M2
set max_layer     M6
set clock_layer   M5
