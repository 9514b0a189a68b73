"""Routing layers of caf_top's nets, read from its routed DEF.

The top's signals, and its own clock nets below the H, run on Metal1 to
Metal5. The H (the clk port net and the nets named clknet_h_*) runs on Metal5
and TopMetal1, with lower layers only where it drops to a buffer pin: each
H net longer than H_SPAN_UM has at least MIN_H_SHARE of its wire length on
Metal5 and TopMetal1. Shorter H nets join stacked buffers (the delay
buffers at the taps) and are not judged. Special
(supply) nets are not read.

usage: python3 flow/check_layers.py DEF
Prints one PASS or FAIL line a rule and exits 1 on any FAIL, on a DEF without
routed nets, or on a line that it cannot read.
"""
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
H_LAYERS = {"Metal5", "TopMetal1"}
MIN_H_SHARE = 0.9
H_SPAN_UM = 50.0


def is_h(name):
    return name == "clk" or name.startswith("clknet_h_")


def read_nets(path):
    """Wire length in DEF units by layer, for each net of the NETS section."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit("FAIL  no NETS section in %s" % path)
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise SystemExit("FAIL  unread entry in NETS: %s" % entry[:80])
        name = entry.split()[1].replace("\\", "")
        lengths = nets.setdefault(name, {})
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", entry)[1:]:
            tokens = segment.split("+")[0].split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("+")[0])
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
                x, y = nx, ny
            lengths.setdefault(layer, 0)
    return nets


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    nets = read_nets(sys.argv[1])
    with open(sys.argv[1]) as handle:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(), re.M)
    if not units:
        print("FAIL  no UNITS in %s" % sys.argv[1])
        return 1
    dbu = int(units.group(1))
    routed = [name for name, lengths in nets.items() if lengths]
    if not routed:
        print("FAIL  no routed nets in %s" % sys.argv[1])
        return 1
    failures = 0

    wrong = sorted(name for name in routed if not is_h(name) and set(nets[name]) - SIGNAL_LAYERS)
    ok = not wrong
    failures += not ok
    print("%s  %d nets other than the H on Metal1 to Metal5 only%s" % (
        "PASS" if ok else "FAIL", len([n for n in routed if not is_h(n)]),
        "" if ok else ": %d above, e.g. %s (%s)" % (
            len(wrong), wrong[0], ", ".join(sorted(set(nets[wrong[0]]) - SIGNAL_LAYERS)))))

    h_nets = sorted(name for name in routed if is_h(name) and sum(nets[name].values()) > H_SPAN_UM * dbu)
    if not h_nets:
        print("FAIL  no H nets (clk, clknet_h_*) over %.0f um routed" % H_SPAN_UM)
        return 1
    low = []
    for name in h_nets:
        total = sum(nets[name].values())
        upper = sum(length for layer, length in nets[name].items() if layer in H_LAYERS)
        share = upper / total if total else 0.0
        if share < MIN_H_SHARE:
            low.append((share, name))
    ok = not low
    failures += not ok
    print("%s  %d H nets over %.0f um with at least %.0f%% of their wire on Metal5 and TopMetal1%s" % (
        "PASS" if ok else "FAIL", len(h_nets), H_SPAN_UM, 100 * MIN_H_SHARE,
        "" if ok else ": %d below, the lowest %s at %.0f%%" % (len(low), min(low)[1], 100 * min(low)[0])))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
