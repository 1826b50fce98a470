#!/usr/bin/env python3
# ============================================================================
# gate_patch.py : one-shot gate patch for a routed partition netlist
# ============================================================================

import argparse
import sys

from netsim import Netlist, default_liberty
from taps import PATTERNS, Taps, flop

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist of the routed release 1.0.1 partition")
parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--lib", required=True, help="folder of the unpacked Liberty files")
parser.add_argument("--out", required=True, help="patch file for the ECO stage")
parser.add_argument("--report", required=True)
parser.add_argument("--drop", default="", help="leave one patch cell out (check of the check)")
parser.add_argument("--tap", default="", help="NAME=NET: take a tap from another net (check of the check)")
args = parser.parse_args()

lines = []


def say(text):
    print(text)
    lines.append(text)


def fail(text):
    say(f"FAIL {text}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1)


taps = Taps(args.netlist, args.lib)
netlist = taps.netlist
signals = taps.signals()
mask = taps.mask

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# The new registers are the patched RTL's flip-flops that the release
# netlist lacks, named as synthesis names them
patched = Netlist(args.patched, "tm_part", default_liberty(args.lib))
sequential = {name for cell, name, pins in patched.instances if patched.cells.get(cell, ([], {}, False))[2]}
release = {name for cell, name, pins in netlist.instances if netlist.cells.get(cell, ([], {}, False))[2]}
new_registers = sorted(sequential - release)
if new_registers != ["inj_one_shot_reg", "inj_shot_reg"]:
    fail(f"new registers of the patched RTL are {new_registers}")
say(f"new registers: {' '.join(new_registers)}")

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------


def cell_of(net):
    driver = netlist.driver.get(net)
    return netlist.by_name[driver[0]][0] if driver else "port"


ports = set(netlist.ports["input"]) | set(netlist.ports["output"])
alternatives = {}


timed = set()


def pick(name, value, late=False):
    """The net nearest the source among those equal to value. A port's own
    net is never tapped, since the port's buffer must stay its only load. The
    other equal nets are written too: the ECO stage takes the one whose
    driver is nearest the new cell."""
    candidates = [net for net in taps.nets(value)[0] if net not in ports]
    if not candidates:
        fail(f"no net carries {name}")
    sources = [net for net in candidates if not cell_of(net).startswith("BUF")]
    chosen = (sources or candidates)[0]

    # The buffers behind the chosen net carry it too, whatever the patterns
    tree = [chosen]
    for net in tree:
        for instance, pin in netlist.loads.get(net, []):
            cell, pins = netlist.by_name[instance]
            if cell.startswith("BUF") and pins.get("Y") in candidates and pins["Y"] not in tree:
                tree.append(pins["Y"])
    # A late signal is taken where it arrives first, from any net that
    # carries it, and the ECO stage chooses by arrival time
    if late:
        tree = [chosen] + [net for net in candidates if net != chosen]
        timed.add(chosen)
    alternatives[chosen] = tree
    say(f"tap {name:16s} {chosen:14s} {cell_of(chosen):24s} of {len(candidates)} equal nets, {len(tree)} in its buffer tree")
    return chosen


def flop_output(register):
    cell, pins = netlist.by_name[register]
    return pins["QN"]


# The synchronous reset is the flip-flop behind the rst_n port and its
# input buffer, if any
reset_net = "rst_n"
reset_loads = netlist.loads.get(reset_net, [])
while len(reset_loads) == 1 and reset_loads[0][1] != "D":
    reset_net = netlist.by_name[reset_loads[0][0]][1]["Y"]
    reset_loads = netlist.loads.get(reset_net, [])
reset_flops = [name for name, pin in reset_loads if pin == "D"]
if len(reset_flops) != 1 or len(reset_loads) != 1:
    fail(f"rst_n reaches {len(reset_loads)} loads, not one flip-flop")
reset_state = taps.state[reset_flops[0]]

def negative(name):
    return ~signals[name] & mask


tap = {
    "reset_n":         pick("reset_n", reset_state),
    "write":           pick("write", signals["write"]),
    "address_low":     pick("address_low", signals["address_low"]),
    "address_high":    pick("address_high", signals["address_high"]),
    "strobe1":         pick("strobe1", signals["strobe1"]),
    "wdata15":         pick("wdata15", signals["wdata15"]),
    "fire0_n":         pick("fire0_n", negative("fire0"), late=True),
    "fire1_n":         pick("fire1_n", negative("fire1"), late=True),
    "match0":          pick("match0", signals["match0"]),
    "mode0":           pick("mode0", signals["mode0"]),
    "mode0_n":         pick("mode0_n", negative("mode0")),
    "mode1":           pick("mode1", signals["mode1"]),
    "mode1_n":         pick("mode1_n", negative("mode1")),
    "count_hit_n":     pick("count_hit_n", negative("count_hit"), late=True),
    "lfsr_hit_n":      pick("lfsr_hit_n", negative("lfsr_hit"), late=True),
    "read_pending_n":  pick("read_pending_n", negative("read_pending")),
    "read_ctrl_n":     pick("read_ctrl_n", negative("read_ctrl")),
    "enable_n":        flop_output(flop(netlist, "inj_enable")),
    "match1_n":        flop_output(flop(netlist, "inj_match[1]")),
    "rdata14_d":       netlist.by_name[flop(netlist, "cfg_rsp_rdata[14]")][1]["D"],
    "rdata15_d":       netlist.by_name[flop(netlist, "cfg_rsp_rdata[15]")][1]["D"],
}

if args.tap:
    name, net = args.tap.split("=")
    say(f"tap {name} forced to {net}")
    tap[name] = net

# ----------------------------------------------------------------------------
# Patch cells
# ----------------------------------------------------------------------------

# Each cell: instance, master, {pin: net}. A name in tap is an existing net,
# any other name a new one. The flip-flops' clock and scan pins are joined
# by the ECO stage, which knows the placement.
L = "_ASAP7_75t_L"
cells = [
    # INJ_CTRL write decode
    ("eco1_ctrl_write_n", "NAND3x1" + L, {"A": "write", "B": "address_low", "C": "address_high",
                                          "Y": "eco1_ctrl_write_n"}),

    # one_shot register: reset, then a write of byte 1 loads wdata[15]. The
    # byte's own decode drives the field registers with little slack to
    # spare, so the patch decodes the write again from its early terms.
    ("eco1_ctrl_write_b1", "AND4x1" + L, {"A": "write", "B": "address_low", "C": "address_high",
                                          "D": "strobe1", "Y": "eco1_ctrl_write_b1"}),
    ("eco1_one_shot_keep", "NOR2x1" + L, {"A": "eco1_ctrl_write_b1", "B": "eco1_one_shot_copy_n",
                                          "Y": "eco1_one_shot_keep"}),
    ("eco1_one_shot_next", "AO32x1" + L, {"A1": "eco1_ctrl_write_b1", "A2": "wdata15", "A3": "reset_n",
                                          "B1": "eco1_one_shot_keep", "B2": "reset_n",
                                          "Y": "eco1_one_shot_d"}),
    ("inj_one_shot_reg", "SDFHx1" + L, {"D": "eco1_one_shot_d", "QN": "eco1_one_shot_n"}),

    # Shot state: set by a fire with one_shot at 1, cleared by the write
    ("eco1_shot_set_n", "AO21x1" + L, {"A1": "fire0_n", "A2": "fire1_n", "B": "eco1_one_shot_copy_n",
                                       "Y": "eco1_shot_set_n"}),
    ("eco1_shot_hold", "NAND2x1" + L, {"A": "eco1_shot_copy_n", "B": "eco1_shot_set_n",
                                       "Y": "eco1_shot_hold"}),
    ("eco1_shot_next", "AND3x1" + L, {"A": "reset_n", "B": "eco1_ctrl_write_n", "C": "eco1_shot_hold",
                                      "Y": "eco1_shot_d"}),
    ("inj_shot_reg", "SDFHx1" + L, {"D": "eco1_shot_d", "QN": "eco1_shot_n"}),

    # Each new flop drives its timed loads alone; a buffer takes the others
    # and the scan chain, whose next flop may stand far away
    ("eco1_shot_copy", "BUFx2" + L, {"A": "eco1_shot_n", "Y": "eco1_shot_copy_n"}),
    ("eco1_one_shot_copy", "BUFx2" + L, {"A": "eco1_one_shot_n", "Y": "eco1_one_shot_copy_n"}),

    # Enable term of both slots, which the shot joins
    ("eco1_enable", "INVx1" + L, {"A": "enable_n", "Y": "eco1_enable"}),
    ("eco1_enable_shot", "NAND2x1" + L, {"A": "eco1_enable", "B": "eco1_shot_n", "Y": "eco1_enable_shot_n"}),

    # Slot 1 blocked where slot 0 would take the shot. Slot 0's count term
    # arrives late on the count chain, so it passes two gates only.
    ("eco1_mode_count", "AND2x2" + L, {"A": "mode0", "B": "mode1_n", "Y": "eco1_mode_count"}),
    ("eco1_mode_lfsr", "AND2x2" + L, {"A": "mode1", "B": "mode0_n", "Y": "eco1_mode_lfsr"}),
    ("eco1_one_shot", "INVx1" + L, {"A": "eco1_one_shot_copy_n", "Y": "eco1_one_shot"}),
    ("eco1_slot0_hit", "AOI22x1" + L, {"A1": "eco1_mode_count", "A2": "count_hit_n", "B1": "eco1_mode_lfsr",
                                       "B2": "lfsr_hit_n", "Y": "eco1_slot0_hit"}),
    ("eco1_match1", "AO31x2" + L, {"A1": "eco1_one_shot", "A2": "match0", "A3": "eco1_slot0_hit",
                                   "B": "match1_n", "Y": "eco1_match1_n"}),

    # INJ_CTRL read back: bit 14 cleared by the shot, bit 15 the one_shot bit
    ("eco1_read_armed", "OA31x2" + L, {"A1": "read_pending_n", "A2": "read_ctrl_n", "A3": "eco1_shot_copy_n",
                                       "B1": "rdata14_d", "Y": "eco1_rdata14_d"}),
    ("eco1_read_one_shot", "NOR3x1" + L, {"A": "read_pending_n", "B": "read_ctrl_n", "C": "eco1_one_shot_copy_n",
                                          "Y": "eco1_read_one_shot"}),
    ("eco1_read_bit15", "OR2x2" + L, {"A": "rdata15_d", "B": "eco1_read_one_shot", "Y": "eco1_rdata15_d"}),
]
cells = [cell for cell in cells if cell[0] != args.drop]

# ----------------------------------------------------------------------------
# Rewires
# ----------------------------------------------------------------------------

# The eligibility gates that read the enable register take the enable term
# with the shot in it; every other load keeps the register itself
eligibility = {signals["enable_valid"], signals["eligible0"], signals["eligible1"],
               negative("enable_valid"), negative("eligible0"), negative("eligible1")}


def output_value(instance):
    cell, pins = netlist.by_name[instance]
    outputs = netlist.cells[cell][1]
    return [taps.value[pins[pin]] for pin in outputs if pin in pins]


moves = []
enable, enable_n = taps.nets(taps.reg("inj_enable"))
for net in enable + enable_n:
    for instance, pin in netlist.loads.get(net, []):
        if any(value in eligibility for value in output_value(instance)):
            if net not in enable_n:
                fail(f"eligibility gate {instance} reads the enable register as {net}, not inverted")
            moves.append((instance, pin, net, "eco1_enable_shot_n"))

# Slot 1's match is read only by its eligibility, which synthesis has
# merged into several gates: every functional load of the register takes
# the blocked match, and the scan chain keeps the register's own output
match1, match1_n = taps.nets(signals["match1"])
if match1_n != [tap["match1_n"]] or any(netlist.driver[net][0] not in [load for load, _ in netlist.loads[tap["match1_n"]]]
                                        for net in match1):
    fail(f"slot 1's match is carried by {match1 + match1_n} beyond its register and inverters")
for instance, pin in netlist.loads.get(tap["match1_n"], []):
    if pin in ("SI", "SE"):
        continue
    moves.append((instance, pin, tap["match1_n"], "eco1_match1_n"))

for register, net, new in (("cfg_rsp_rdata[14]", tap["rdata14_d"], "eco1_rdata14_d"),
                           ("cfg_rsp_rdata[15]", tap["rdata15_d"], "eco1_rdata15_d")):
    moves.append((flop(netlist, register), "D", net, new))

for instance, pin, old, new in moves:
    say(f"move {instance}/{pin} from {old} to {new}")
if len([move for move in moves if move[3] == "eco1_enable_shot_n"]) < 3:
    fail("fewer than three eligibility gates read the enable register")

# ----------------------------------------------------------------------------
# Check against the patched RTL
# ----------------------------------------------------------------------------

# The patch is applied to the model of the release netlist, and every
# register input of the result is compared with the synthesized patched
# RTL, both from the same register and port states
for instance, pin, old, new in moves:
    netlist.by_name[instance][1][pin] = new
for name, master, pins in cells:
    resolved = {pin: tap.get(net, net) for pin, net in pins.items()}
    netlist.instances.append((master, name, resolved))
    netlist.by_name[name] = (master, resolved)

# The states are those of the tap search, near misses included, and the
# macros' outputs take two draws to find the inputs that depend on them
# The third run holds the injector enabled, armed and valid, so that the
# eligibility terms that the patch changes decide every pattern
active = dict(taps.fixed)
for name in ("inj_enable", "now_valid"):
    active[flop(netlist, name)] = mask
active[flop(netlist, "inj_arm_on_trigger")] = 0
mismatches, compared, skipped = [], 0, 0
for seed, fixed in ((11, taps.fixed), (12, taps.fixed), (13, active)):
    results = []
    for model in (netlist, patched):
        runs = [model.simulate(PATTERNS, seed, fixed, free_seed=free)[0:2] for free in (0, 1)]
        results.append(runs)
    (release_0, release_state), (release_1, _) = results[0]
    (patched_0, patched_state), (patched_1, _) = results[1]
    for cell, name, pins in patched.instances:
        if name not in patched_state or "D" not in pins:
            continue
        if name not in netlist.by_name:
            mismatches.append(f"{name} missing from the patched netlist")
            continue
        ours = netlist.by_name[name][1].get("D")
        theirs = pins["D"]
        if ours not in release_0:
            mismatches.append(f"{name}/D unconnected")
            continue
        # Cones that reach a macro output differ with the macro's random data
        if release_0[ours] != release_1[ours] or patched_0[theirs] != patched_1[theirs]:
            skipped += 1
            continue
        compared += 1
        if release_0[ours] != patched_0[theirs]:
            mismatches.append(f"{name}/D differs (seed {seed})")
say(f"check: {compared} register inputs compared with the patched RTL over 3 x {PATTERNS} states, "
    f"{skipped} left out behind macro outputs, {len(mismatches)} differ")
if mismatches:
    for text in sorted(set(mismatches))[:20]:
        say(f"  {text}")
    fail("the patched netlist differs from the patched RTL")

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------

with open(args.out, "w") as handle:
    handle.write("# Written by eco/one_shot/gate_patch.py from the routed netlist and the patched RTL\n")
    handle.write("set patch_cells {\n")
    for name, master, pins in cells:
        resolved = " ".join(f"{pin} {{{tap.get(net, net)}}}" for pin, net in pins.items())
        handle.write(f"    {{{name} {master} {{{resolved}}}}}\n")
    handle.write("}\n")
    handle.write("set patch_moves {\n")
    for instance, pin, old, new in moves:
        handle.write(f"    {{{{{instance}}} {pin} {{{old}}} {{{new}}}}}\n")
    handle.write("}\n")
    handle.write(f"set patch_registers {{{' '.join(new_registers)}}}\n")
    handle.write("set patch_scan_out {inj_one_shot_reg eco1_one_shot_copy_n inj_shot_reg eco1_shot_copy_n}\n")
    handle.write(f"set patch_timed {{{' '.join('{' + net + '}' for net in sorted(timed))}}}\n")
    handle.write("set patch_alternatives {\n")
    for net, equal in sorted(alternatives.items()):
        if len(equal) > 1:
            handle.write(f"    {{{net}}} {{{' '.join('{' + other + '}' for other in equal)}}}\n")
    handle.write("}\n")
say(f"PASS gate patch: {len(cells)} cells, {len(moves)} moved pins")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
