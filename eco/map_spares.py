#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import MASK, WIDTH, Netlist, Signatures, plain, read_liberty  # noqa: E402

MAX_LOADS = 8
HELD_LAYERS = ["Via4", "Via4_\\w+", "Metal5", "TopVia1\\w*", "TopMetal1", "TopVia2\\w*", "TopMetal2"]
ADDR_CTRL = 0x01
CTRL_IRQ_LOW = 10
NEW_REGISTER = "u_core.u_regs.ctrl_reg[10]$_DFFE_PN0P_"
IRQ_REGISTER = "u_core.u_regs.irq$_DFF_PN0_"
READ_REGISTER = "u_core.u_regs.other_word[10]$_DFF_PN0_"
RESET_SIBLING = "u_core.u_regs.ctrl_reg[9]$_DFFE_PN0P_"
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
KINDS = {"flop": "flop", "mux2": "mux2", "nand2_0": "nand2", "nand2_1": "nand2", "nor2_0": "nor2",
         "nor2_1": "nor2", "inv_0": "inv", "inv_1": "inv", "buf_0": "buf", "buf_1": "buf"}
GATE_KINDS = {"sg13g2_nand2": "nand2", "sg13g2_nor2": "nor2", "sg13g2_inv": "inv", "sg13g2_buf": "buf"}


class EcoError(Exception):
    pass


def register_name(netlist, name):
    return "u_core.%s" % name if not name.startswith("u_core.") and "u_core.%s" % name in netlist.instances else name


# PLACEMENT AND WIRES
# Places of the cells, and the nets with wire on the layers that the ECO
# keeps. A net that the ECO taps is routed again in full, so a tap is taken
# where it can from a net that has no wire on those layers.
def read_def(path, held_layers):
    places = {}
    with open(path) as handle:
        text = handle.read()
    nets = re.search(r"^NETS\b.*?^END NETS", text, re.M | re.S)
    if not nets:
        raise EcoError("%s has no NETS section" % path)
    high_nets = set()
    pattern = re.compile(r"\b(%s)\b" % "|".join(held_layers))
    for statement in nets.group(0).split(";"):
        words = statement.split(None, 2)
        if len(words) > 2 and words[0] == "-" and pattern.search(words[2]):
            high_nets.add(plain(words[1]))
    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise EcoError("%s has no COMPONENTS section" % path)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(0), re.M):
        places[plain(match.group(1))] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places, high_nets


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# SCAN CHAINS
def read_chains(path):
    header, chains = [], defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header.append(line)
            elif line.strip():
                chain, position, flop, edge = line.split()
                chains[int(chain)].append((flop, edge))
    return header, chains


class Mapper:
    def __init__(self, args):
        self.cells = read_liberty(args.liberty)
        self.final = Netlist(args.netlist, self.cells)
        self.synth = Netlist(args.synth, self.cells)
        self.places, self.high_nets = read_def(args.def_path, HELD_LAYERS)
        self.header, self.chains = read_chains(args.chains)
        self.scan_buffers = args.scan_buffers
        self.edits = []
        self.used = []
        self.new_nets = []
        self.load_changes = Counter()
        self.tapped = {}
        self.clusters = defaultdict(dict)
        for name in self.final.instances:
            match = SPARE.match(name)
            if match and match.group(3) in KINDS:
                self.clusters[(int(match.group(1)), int(match.group(2)))][match.group(3)] = name
        self.taken = set()

    # Signatures of both netlists, with the new register's state taken as
    # the state of the spare flop that will hold it
    def prepare_signatures(self, flop):
        aliases = {flop: NEW_REGISTER}
        self.final_values = Signatures(self.final, "eco", aliases)
        self.synth_values = Signatures(self.synth, "eco")

    def net_value(self, net):
        return self.final_values.value(net)

    def loads(self, net):
        return len(self.final.loads.get(net, [])) + self.load_changes[net]

    def place_of(self, instance):
        if instance not in self.places:
            raise EcoError("%s is not placed in the DEF" % instance)
        return self.places[instance]

    def net_place(self, net):
        driver = self.final.driver.get(net)
        if driver is None:
            raise EcoError("net %s has no driver" % net)
        return self.place_of(driver[0])

    # CHANGED CONES
    # Every register whose next state differs between release 1.2's final
    # netlist and the patched synthesized netlist. The ECO knows three.
    def changed_registers(self):
        base = Signatures(self.final, "cones")
        patched = Signatures(self.synth, "cones")
        final_registers = set(self.final.registers())
        synth_registers = set(self.synth.registers())
        new = sorted(synth_registers - final_registers)
        changed = []
        for name in sorted(synth_registers & final_registers):
            if patched.value(self.synth.instances[name][1]["D"]) != base.value(self.final.instances[name][1]["D"]):
                changed.append(name)
        return new, changed

    # LEAF AND CHAIN PLACE
    def clock_root(self, net):
        """Walks from a leaf net to its source: (root, gated, inversions)."""
        inversions = 0
        while True:
            driver = self.final.driver.get(net)
            if driver is None:
                return net, False, inversions
            name, pin = driver
            master, pins = self.final.instances[name]
            if master.startswith("sg13g2_IOPad"):
                return name, False, inversions
            if "lgcp" in master:
                return name, True, inversions
            if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv", "sg13g2_dlygate")):
                if "inv" in master:
                    inversions += 1
                net = pins["A"]
                continue
            return name, True, inversions

    def choose_leaf(self, anchors):
        sinks = defaultdict(list)
        for name, (master, pins) in self.final.instances.items():
            if master.startswith("sg13g2_sdf") and not SPARE.match(name):
                sinks[pins["CLK"]].append(name)
        position = {}
        for chain, flops in self.chains.items():
            for index, (flop, edge) in enumerate(flops):
                position[flop] = (chain, index, edge)
        candidates = []
        for net, flops in sinks.items():
            if len(flops) > MAX_LOADS - 1 or len(self.final.loads[net]) != len(flops):
                continue
            root, gated, inversions = self.clock_root(net)
            if gated or root != "pad_core_clk" or inversions % 2:
                continue
            on_leaf = set(flops)
            pairs = []
            for flop in flops:
                if flop not in position:
                    continue
                chain, index, edge = position[flop]
                following = self.chains[chain][index + 1][0] if index + 1 < len(self.chains[chain]) else None
                if following in on_leaf and edge == "rise" and self.chains[chain][index + 1][1] == "rise":
                    pairs.append((chain, index, flop, following))
            if not pairs:
                continue
            leaf_place = centroid([self.place_of(flop) for flop in flops])
            cluster = self.nearest_cluster(leaf_place, ["flop", "mux2"])
            if cluster is None:
                continue
            cluster_place = self.cluster_place(cluster)
            score = 2 * distance(cluster_place, leaf_place) + sum(distance(cluster_place, a) for a in anchors)
            candidates.append((score, net, len(flops), sorted(pairs)[0], cluster))
        if not candidates:
            raise EcoError("no free-running core clock leaf with at most %d sinks holds two consecutive chain flops"
                           % (MAX_LOADS - 1))
        candidates.sort(key=lambda item: (item[0], item[1]))
        return candidates[0]

    # SPARES
    def cluster_place(self, cluster):
        return centroid([self.place_of(name) for name in self.clusters[cluster].values()])

    def free_cells(self, cluster, kind):
        return [role for role, name in sorted(self.clusters[cluster].items())
                if KINDS[role] == kind and name not in self.taken]

    def nearest_cluster(self, place, kinds):
        best = None
        for cluster in sorted(self.clusters):
            needed = Counter(kinds)
            if any(len(self.free_cells(cluster, kind)) < count for kind, count in needed.items()):
                continue
            gap = distance(self.cluster_place(cluster), place)
            if best is None or gap < best[0]:
                best = (gap, cluster)
        return best and best[1]

    def take(self, cluster, kind, cone, role):
        free = self.free_cells(cluster, kind)
        if not free:
            raise EcoError("cluster %d_%d has no free %s" % (cluster + (kind,)))
        name = self.clusters[cluster][free[0]]
        self.taken.add(name)
        self.used.append((name, self.final.instances[name][0], cone, role))
        return name

    # EDITS
    def net(self, name):
        self.new_nets.append(name)
        self.edits.append("eco_net {%s}" % name)
        return name

    def connect(self, instance, pin, net):
        old = self.final.instances[instance][1].get(pin)
        if old is not None:
            self.edits.append("eco_disconnect {%s} %s" % (instance, pin))
            if not self.final.is_output(self.final.instances[instance][0], pin):
                self.load_changes[old] -= 1
        self.edits.append("eco_connect {%s} %s {%s}" % (instance, pin, net))
        if not self.final.is_output(self.final.instances[instance][0], pin):
            self.load_changes[net] += 1

    def tap(self, label, value, near, cluster, cone, complement_ok=True):
        """A net of the given value with a free load, nearest the spares."""
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < 16:
            raise EcoError("%s is too rarely 0 or 1 in the random runs to be matched" % label)
        best = None
        for net in sorted(self.final.driver):
            current = self.net_value(net)
            if current == value:
                inverted = False
            elif complement_ok and current == (~value & MASK):
                inverted = True
            else:
                continue
            if self.final.driver[net][0] in self.taken:
                continue
            place = self.net_place(net)
            gap = distance(place, near)
            record = (self.loads(net) < MAX_LOADS, net not in self.high_nets, -gap, net, inverted)
            if best is None or record > best:
                best = record
        if best is None:
            raise EcoError("no net carries %s" % label)
        free, _, _, net, inverted = best
        if free:
            self.tapped[net] = (label, self.loads(net))
            return net, inverted
        # Every copy is full: copy its driving gate with a spare of the same
        # function, if that gate's inputs have free loads.
        driver, _ = self.final.driver[net]
        master, pins = self.final.instances[driver]
        kind = next((kind for prefix, kind in GATE_KINDS.items() if master.startswith(prefix + "_")), None)
        inputs = [pins[pin] for pin in ("A", "B") if pin in pins]
        if kind is None or any(self.loads(input_net) >= MAX_LOADS for input_net in inputs):
            raise EcoError("%s: %s has %d loads and its driver %s can't be copied"
                           % (label, net, self.loads(net), driver))
        if not self.free_cells(cluster, kind):
            cluster = self.nearest_cluster(near, [kind])
        copy = self.take(cluster, kind, cone, "copy of %s for %s" % (driver, label))
        for pin, input_net in zip(("A", "B"), inputs):
            self.tapped.setdefault(input_net, ("input of the copy of %s" % driver, self.loads(input_net)))
            self.connect(copy, pin, input_net)
        output = self.net("eco_%s" % label)
        self.connect(copy, "Y" if kind != "buf" else "X", output)
        self.edits.append("# %s: %s is full, %s copies %s" % (label, net, copy, driver))
        return output, inverted

    # THE ECO
    def run(self):
        new, changed = self.changed_registers()
        expected_changed = sorted([IRQ_REGISTER, READ_REGISTER])
        if new != [NEW_REGISTER] or changed != expected_changed:
            raise EcoError("the patch changes registers %s and adds %s; the ECO maps %s and adds %s"
                           % (changed, new, expected_changed, [NEW_REGISTER]))

        # Leaf, cluster and chain place
        anchors = [self.place_of(IRQ_REGISTER), self.place_of(READ_REGISTER), self.place_of(RESET_SIBLING)]
        score, leaf, sinks, pair, cluster = self.choose_leaf(anchors)
        chain, index, before, after = pair
        flop = self.clusters[cluster]["flop"]
        self.taken.add(flop)
        self.used.append((flop, self.final.instances[flop][0], "IRQ_LOW register", "the register"))
        self.leaf = (leaf, sinks, cluster, before, after, chain, index)
        self.prepare_signatures(flop)
        flop_place = self.place_of(flop)

        # Values that the cones need, from release 1.2's registers
        register_q = {}

        def q(name):
            if name not in register_q:
                register_q[name] = self.net_value(self.final.instances[name][1]["Q"])
            return register_q[name]

        def field(prefix, bits):
            return [q("%s[%d]$_DFF_PN0_" % (prefix, bit)) if "%s[%d]$_DFF_PN0_" % (prefix, bit) in self.final.instances
                    else q("%s[%d]$_DFFE_PN0P_" % (prefix, bit)) for bit in range(bits)]

        def equals(bits, value):
            result = MASK
            for bit, signal in enumerate(bits):
                result &= signal if (value >> bit) & 1 else ~signal & MASK
            return result

        write_ctrl = (q("u_core.u_spi.req_valid$_DFF_PN0_") & q("u_core.u_spi.req_write$_DFF_PN0_")
                      & equals(field("u_core.u_spi.req_addr", 7), ADDR_CTRL))
        read_ctrl = equals(field("u_core.u_regs.read_addr", 7), ADDR_CTRL)
        write_data = q("u_core.u_spi.req_wdata[%d]$_DFF_PN0_" % CTRL_IRQ_LOW)
        reset = self.net_value(self.final.instances[RESET_SIBLING][1]["RESET_B"])
        scan_enable = self.net_value(self.final.instances[RESET_SIBLING][1]["SCE"])
        irq_low = self.final_values.variable("%s/Q" % NEW_REGISTER)

        # CONE 1: the IRQ_LOW register, held by the cluster's multiplexer
        cone = "IRQ_LOW register"
        mux = self.take(cluster, "mux2", cone, "hold of the register")
        strobe, strobe_low = self.tap("ctrl_write", write_ctrl, flop_place, cluster, cone)
        data, data_low = self.tap("ctrl_wdata10", write_data, flop_place, cluster, cone, complement_ok=False)
        reset_net, _ = self.tap("ctrl_reset", reset, flop_place, cluster, cone, complement_ok=False)
        scan_net, _ = self.tap("scan_enable", scan_enable, flop_place, cluster, cone, complement_ok=False)
        if self.final.loads.get(self.final.instances[flop][1].get("Q")):
            raise EcoError("the spare flop %s drives loads" % flop)
        state = self.net("eco_irq_low")
        self.connect(flop, "Q", state)
        hold = self.net("eco_irq_low_next")
        self.connect(mux, "A0" if not strobe_low else "A1", state)
        self.connect(mux, "A1" if not strobe_low else "A0", data)
        self.connect(mux, "S", strobe)
        self.connect(mux, "X", hold)
        self.connect(flop, "D", hold)
        self.connect(flop, "RESET_B", reset_net)
        self.connect(flop, "SCE", scan_net)
        self.connect(flop, "CLK", leaf)
        self.tapped.setdefault(leaf, ("clock leaf", self.loads(leaf) - 1))

        # Scan: between two consecutive flops of the leaf
        link_in = self.final.instances[after][1]["SCD"]
        self.connect(flop, "SCD", link_in)
        self.tapped.setdefault(link_in, ("scan link into %s" % after, self.loads(link_in)))
        link = self.net("eco_scan_link") if self.scan_buffers else state
        source = state
        for number in range(self.scan_buffers):
            buffer = self.take(cluster, "buf", cone, "hold of the scan link to %s" % after)
            self.connect(buffer, "A", source)
            source = self.net("eco_scan_hold_%d" % number) if number + 1 < self.scan_buffers else link
            self.connect(buffer, "X", source)
        self.connect(after, "SCD", link)

        # CONE 2: irq's register takes its old next state XOR IRQ_LOW
        cone = "irq polarity"
        irq_pins = self.final.instances[IRQ_REGISTER][1]
        old_next = irq_pins["D"]
        near = self.place_of(IRQ_REGISTER)
        gates = self.nearest_cluster(near, ["nand2", "inv", "nor2", "nor2"])
        if gates is None:
            raise EcoError("no cluster has the gates of the irq polarity")
        both = self.take(gates, "nand2", cone, "NAND of old next state and IRQ_LOW")
        both_high = self.take(gates, "inv", cone, "AND of old next state and IRQ_LOW")
        neither = self.take(gates, "nor2", cone, "NOR of old next state and IRQ_LOW")
        result = self.take(gates, "nor2", cone, "XOR of old next state and IRQ_LOW")
        self.tapped.setdefault(old_next, ("irq next state", self.loads(old_next)))
        nets = [self.net("eco_irq_nand"), self.net("eco_irq_and"), self.net("eco_irq_nor"), self.net("eco_irq_next")]
        self.connect(both, "A", old_next)
        self.connect(both, "B", state)
        self.connect(both, "Y", nets[0])
        self.connect(both_high, "A", nets[0])
        self.connect(both_high, "Y", nets[1])
        self.connect(neither, "A", old_next)
        self.connect(neither, "B", state)
        self.connect(neither, "Y", nets[2])
        self.connect(result, "A", nets[1])
        self.connect(result, "B", nets[2])
        self.connect(result, "Y", nets[3])
        self.connect(IRQ_REGISTER, "D", nets[3])

        # CONE 3: CTRL bit 10 joins the other registers' read word
        cone = "CTRL bit 10 read"
        read_pins = self.final.instances[READ_REGISTER][1]
        old_word = read_pins["D"]
        near = self.place_of(READ_REGISTER)
        gates = self.nearest_cluster(near, ["nand2", "nand2", "inv"])
        if gates is None:
            raise EcoError("no cluster has the gates of the read")
        select, select_low = self.tap("ctrl_read", read_ctrl, self.cluster_place(gates), gates, cone)
        if select_low:
            raise EcoError("the CTRL read decode is found only inverted: %s" % select)
        chosen = self.take(gates, "nand2", cone, "NAND of CTRL read and IRQ_LOW")
        word_low = self.take(gates, "inv", cone, "old read word bit 10, inverted")
        word = self.take(gates, "nand2", cone, "read word bit 10")
        self.tapped.setdefault(old_word, ("read word bit 10", self.loads(old_word)))
        nets = [self.net("eco_read_chosen"), self.net("eco_read_word_low"), self.net("eco_read_word")]
        self.connect(chosen, "A", select)
        self.connect(chosen, "B", state)
        self.connect(chosen, "Y", nets[0])
        self.connect(word_low, "A", old_word)
        self.connect(word_low, "Y", nets[1])
        self.connect(word, "A", nets[1])
        self.connect(word, "B", nets[0])
        self.connect(word, "Y", nets[2])
        self.connect(READ_REGISTER, "D", nets[2])

        # The mapped cones against the patched synthesized netlist
        enable = self.net_value(strobe) if not strobe_low else ~self.net_value(strobe) & MASK
        mapped = {
            NEW_REGISTER: (reset_net, (enable & write_data) | (~enable & irq_low)),
            IRQ_REGISTER: (None, self.net_value(old_next) ^ irq_low),
            READ_REGISTER: (None, self.net_value(old_word) | (self.net_value(select) & irq_low)),
        }
        for name, (_, value) in mapped.items():
            target = self.synth_values.value(self.synth.instances[name][1]["D"])
            if (value & MASK) != target:
                raise EcoError("the mapped cone of %s differs from the patched synthesized netlist" % name)
        for label, value, net in (("reset", reset, reset_net), ("scan enable", scan_enable, scan_net),
                                  ("write data", write_data, data)):
            if self.net_value(net) != value:
                raise EcoError("the %s tap %s carries another value" % (label, net))
        if self.net_value(reset_net) != self.synth_values.value(self.synth.instances[NEW_REGISTER][1]["RESET_B"]):
            raise EcoError("the reset tap differs from the patched register's reset")

        for net, count in self.load_changes.items():
            total = len(self.final.loads.get(net, [])) + count
            if total > MAX_LOADS:
                raise EcoError("net %s would drive %d loads" % (net, total))

    # OUTPUTS
    def write(self, out_dir, base_chains):
        leaf, sinks, cluster, before, after, chain, index = self.leaf
        with open(os.path.join(out_dir, "eco_edits.tcl"), "w") as out:
            out.write("# generated by eco/map_spares.py: connections of the IRQ_LOW ECO, read by eco/apply.tcl\n")
            for line in self.edits:
                out.write(line + "\n")
        with open(os.path.join(out_dir, "spares_used.txt"), "w") as out:
            out.write("# generated by eco/map_spares.py: spare cells that the IRQ_LOW ECO uses, with their cone\n")
            out.write("# instance cell cone: role\n")
            for name, master, cone, role in self.used:
                out.write("%s %s %s: %s\n" % (name, master, cone.replace(" ", "_"), role))
        with open(os.path.join(out_dir, "scan_chains.txt"), "w") as out:
            out.write("# generated by eco/map_spares.py from %s: release 1.2's chains with the IRQ_LOW flop "
                      "after %s\n" % (base_chains, before))
            for number in sorted(self.chains):
                flops = list(self.chains[number])
                if number == chain:
                    flops.insert(index + 1, (self.clusters[cluster]["flop"], "rise"))
                for position, (flop, edge) in enumerate(flops):
                    out.write("%d %d %s %s\n" % (number, position, flop, edge))
        with open(os.path.join(out_dir, "eco_loads.txt"), "w") as out:
            out.write("# generated by eco/map_spares.py: loads of each net that the ECO taps, before and after\n")
            out.write("%-40s %-36s %6s %6s\n" % ("net", "tapped as", "before", "after"))
            for net, (label, _) in sorted(self.tapped.items()):
                before_count = len(self.final.loads.get(net, []))
                out.write("%-40s %-36s %6d %6d\n" % (net, label, before_count, before_count + self.load_changes[net]))
        cones = Counter(cone for _, _, cone, _ in self.used)
        summary = ["clock leaf %s: %d sinks before, %d after; IRQ_LOW flop %s of cluster %d_%d between %s and %s "
                   "(chain %d, after position %d)" % (leaf, sinks, sinks + 1, self.clusters[cluster]["flop"],
                                                      cluster[0], cluster[1], before, after, chain, index)]
        for cone, count in sorted(cones.items()):
            summary.append("cone %s: %d spare cells" % (cone, count))
        summary.append("%d spare cells, %d new nets, %d tapped nets" % (len(self.used), len(self.new_nets), len(self.tapped)))
        with open(os.path.join(out_dir, "eco_map.txt"), "w") as out:
            out.write("# generated by eco/map_spares.py\n")
            for line in summary:
                out.write(line + "\n")
        for line in summary:
            print("eco map: " + line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.2's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.2's final DEF")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synth", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scan-buffers", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    mapper = Mapper(args)
    try:
        mapper.run()
    except EcoError as error:
        print("FAIL eco map: %s" % error)
        return 1
    mapper.write(args.out, args.chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
