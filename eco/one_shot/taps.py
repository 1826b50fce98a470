# ============================================================================
# taps.py : nets of the routed partition that carry RTL signals
# ============================================================================

import random

from netsim import Netlist, default_liberty

PATTERNS = 4096


def flop(netlist, *names):
    for name in names:
        for candidate in (f"{name}_reg", f"u_regs.{name}_reg", f"u_injector.{name}_reg"):
            if candidate in netlist.by_name:
                return candidate
    raise KeyError(f"taps: no register {names[0]}")


def vector(netlist, name, width):
    return [flop(netlist, f"{name}[{bit}]") for bit in range(width)]


def pack(values, bit):
    return sum(((value >> bit) & 1) << pattern for pattern, value in enumerate(values))


def unpack(words, width):
    return [sum(((words[bit] >> pattern) & 1) << bit for bit in range(width)) for pattern in range(PATTERNS)]


def predicate(test):
    return sum(1 << pattern for pattern in range(PATTERNS) if test(pattern))


class Taps:
    """Simulates the netlist with random states and finds nets by function."""

    def __init__(self, netlist_path, lib_dir, seed=1):
        self.netlist = Netlist(netlist_path, "tm_part", default_liberty(lib_dir))
        netlist = self.netlist
        generator = random.Random(seed)

        # A third of the patterns put the injector count one short of its
        # limit and a third one bit off it, and likewise the LFSR against its
        # threshold and the request addresses against INJ_CTRL's. Random
        # states alone never reach those terms, and near misses tell a whole
        # compare from a partial one that synthesis keeps beside it.
        def near(value, width):
            choice = generator.randrange(3)
            if choice == 0:
                return value
            if choice == 1:
                return value ^ (1 << generator.randrange(width))
            return generator.getrandbits(width)

        limits = [generator.getrandbits(16) if generator.random() < 0.8 else generator.choice([0, 1, 2, 0xFFFF])
                  for _ in range(PATTERNS)]
        counts = [near(((limit or 1) - 1) & 0xFFFF, 16) for limit in limits]
        thresholds = [generator.getrandbits(16) if generator.random() < 0.8 else generator.choice([0, 1, 0xFFFF])
                      for _ in range(PATTERNS)]
        lfsrs = [near(threshold, 16) if generator.random() < 0.5
                 else (threshold + generator.choice([-1, 1])) & 0xFFFF for threshold in thresholds]
        addresses = [near(0x10, 8) for _ in range(PATTERNS)]
        read_addresses = [near(0x10, 8) for _ in range(PATTERNS)]
        fixed = {"scan_en": 0, "test_mode": 0}
        for bit, name in enumerate(vector(netlist, "inj_count_limit", 16)):
            fixed[name] = pack(limits, bit)
        for bit, name in enumerate(vector(netlist, "count", 16)):
            fixed[name] = pack(counts, bit)
        for bit, name in enumerate(vector(netlist, "lfsr_state", 16)):
            fixed[name] = pack(lfsrs, bit)
        for bit, name in enumerate(vector(netlist, "inj_threshold", 16)):
            fixed[name] = pack(thresholds, bit)
        for bit in range(8):
            fixed[f"cfg_req_addr[{bit}]"] = pack(addresses, bit)
        for bit, name in enumerate(vector(netlist, "u_regs.read_addr", 8)):
            fixed[name] = pack(read_addresses, bit)

        self.fixed = fixed
        self.value, self.state, self.mask = netlist.simulate(PATTERNS, seed, fixed)

        # A net is taken only if it also carries the signal with test_mode
        # free, so that no test-mode bypass stands in for a functional net
        test = dict(fixed)
        del test["test_mode"]
        self.test_value = netlist.simulate(PATTERNS, seed, test)[0]
        self.signatures = {}
        for net, value in self.value.items():
            if not net.startswith("1'b") and self.test_value.get(net) == value:
                self.signatures.setdefault(value, []).append(net)

    def reg(self, *names):
        return self.state[flop(self.netlist, *names)]

    def port(self, name):
        return self.value[name]

    def word(self, name, width):
        return unpack([self.reg(f"{name}[{bit}]") for bit in range(width)], width)

    def nets(self, value):
        """Nets equal to value, and nets equal to its complement."""
        return self.signatures.get(value, []), self.signatures.get(~value & self.mask, [])

    def signals(self):
        """The RTL signals that the patch reads or changes."""
        mask = self.mask
        enable = self.reg("inj_enable")
        armed = ~self.reg("inj_arm_on_trigger") & mask | self.reg("armed_flag")
        valid = self.reg("now_valid")
        match = [self.reg("inj_match[0]"), self.reg("inj_match[1]")]
        count = self.word("count", 16)
        limit = self.word("inj_count_limit", 16)
        lfsr = self.word("lfsr_state", 16)
        threshold = self.word("inj_threshold", 16)
        mode = self.word("inj_mode", 2)
        address = unpack([self.port(f"cfg_req_addr[{bit}]") for bit in range(8)], 8)
        read_address = self.word("read_addr", 8)

        count_hit = predicate(lambda p: (count[p] + 1) & 0xFFFF == (limit[p] or 1))
        lfsr_hit = predicate(lambda p: lfsr[p] < threshold[p])
        ctrl_write = (self.port("cfg_req_valid") & self.port("cfg_req_write")
                      & predicate(lambda p: address[p] == 0x10))
        ctrl_read = self.reg("read_pending") & predicate(lambda p: read_address[p] == 0x10)
        netlist = self.netlist
        return {
            "write":          self.port("cfg_req_valid") & self.port("cfg_req_write"),
            "strobe1":        self.port("cfg_req_strb[1]"),
            "address_low":    predicate(lambda p: address[p] & 0xF == 0),
            "address_high":   predicate(lambda p: address[p] >> 4 == 1),
            "read_ctrl":      predicate(lambda p: read_address[p] == 0x10),
            "read_pending":   self.reg("read_pending"),
            "enable_valid":   enable & valid,
            "eligible0":      enable & armed & valid & match[0],
            "eligible1":      enable & armed & valid & match[1],
            "match0":         match[0],
            "match1":         match[1],
            "count_hit":      count_hit,
            "lfsr_hit":       lfsr_hit,
            "mode0":          self.reg("inj_mode[0]"),
            "mode1":          self.reg("inj_mode[1]"),
            "ctrl_write":     ctrl_write,
            "ctrl_write_b1":  ctrl_write & self.port("cfg_req_strb[1]"),
            "wdata15":        self.port("cfg_req_wdata[15]"),
            "ctrl_read":      ctrl_read,
            "fire0":          self.value[netlist.by_name[flop(netlist, "ev_fired[0]")][1]["D"]],
            "fire1":          self.value[netlist.by_name[flop(netlist, "ev_fired[1]")][1]["D"]],
            "reset_n":        None,
        }
