import argparse
import os
import re
import sys
import textwrap

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
LEVELS = ("caf_part", "caf_top")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")

NUMBER = r"(-?\d+\.\d+)"
NAME = r"(\S+)"

# LOG LINES
# A line that starts with one of these words must match one of the patterns
# below, or the excerpt would silently drop a figure.
KEYWORDS = ("PASS", "FAIL", "flat timing", "parasitics", "setup WNS", "tap ", "top:", "u_part",
            "insertion delay", "worst ", "boundary ", "caf_part", "caf_top", "utilization")

PATTERNS = {
    "flat_title": r"flat timing, corner (\w+), mode (\w+)",
    "flat_tally": r"flat timing (\w+) (\w+): (\d+) failed",
    "level_title": r"(caf_part|caf_top), corner (\w+), mode (\w+), (\S+)",
    "level_tally": r"(caf_part|caf_top) (\w+): (\d+) failed",
    "flat_extracted": r"parasitics (\S+), (\S+) once for each of (.+)",
    "flat_estimated": r"parasitics estimated from placement, not extracted: (\S+), (\S+)",
    "level_extracted": r"parasitics (\S+)",
    "level_estimated": r"parasitics estimated from placement, not extracted(?:, written to (\S+))?",
    "slack": r"setup WNS %s TNS %s ns, hold WNS %s TNS %s ns" % ((NUMBER,) * 4),
    "flat_tap": r"tap (\w+)/clk %s ns \(at (\S+)\)" % NUMBER,
    "level_tap": r"tap (\w+)/clk %s ns" % NUMBER,
    "branch": r"(top|u_part\d+): (\d+) registers, arrival min %s max %s mean %s ns, spread %s ns" % ((NUMBER,) * 4),
    "flat_insertion": r"insertion delay from clk to (\d+) registers and (\d+) SRAMs: min %s max %s ns" % ((NUMBER,) * 2),
    "level_insertion": r"insertion delay to (\d+) registers min %s max %s mean %s ns" % ((NUMBER,) * 3),
    "worst": r"worst (setup|hold) slack %s ns from %s to %s" % (NUMBER, NAME, NAME),
    "boundary": r"boundary (\w+) (input|output) (setup|hold) slack %s ns from %s to %s" % (NUMBER, NAME, NAME),
    "utilization": r"utilization %s%% \((\d+) um2 of standard cells in (\d+) um2 of free rows\)" % NUMBER,
    "check_instances": r"(PASS|FAIL)  partition instances (.*) \(expected (.*)\)",
    "check_annotation": r"(PASS|FAIL)  (\d+) loaded drivers without parasitics \(limit (\d+)\)",
    "check_setup": r"(PASS|FAIL)  setup WNS %s ns" % NUMBER,
    "check_hold": r"(PASS|FAIL)  hold WNS %s ns" % NUMBER,
    "check_branch": r"(PASS|FAIL)  (\w+) has registers on clk",
    "check_tap_spread": r"(PASS|FAIL)  tap arrival spread %s ns \(target %s ns\)" % ((NUMBER,) * 2),
    "check_insertion": r"(PASS|FAIL)  insertion delay max %s ns \(target %s ns\)" % ((NUMBER,) * 2),
    "check_flat_skew": r"(PASS|FAIL)  register arrival spread across clk %s ns, min %s max %s ns \(target %s ns\)"
                       % ((NUMBER,) * 4),
    "check_level_skew": r"(PASS|FAIL)  register arrival spread %s ns \(target %s ns\)" % ((NUMBER,) * 2),
    "check_hold_buffers": r"(PASS|FAIL)  hold buffers (\d+), %s um2, %s%% of %s um2 of standard cells "
                          r"\(target under %s%%\)" % (NUMBER, NUMBER, NUMBER, r"(\d+(?:\.\d+)?)"),
    "check_boundary": r"(PASS|FAIL)  boundary (\w+) (input|output) (setup|hold) has no constrained path",
}
COMPILED = {name: re.compile(pattern + "$") for name, pattern in PATTERNS.items()}


def fail(message):
    sys.exit("excerpt: " + message)


class Log:
    def __init__(self, path):
        self.path = path
        self.lines = {name: [] for name in PATTERNS}
        self.fails = []
        if not os.path.isfile(path):
            fail("log %s missing" % path)
        with open(path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line.startswith(KEYWORDS):
                    continue
                for name, pattern in COMPILED.items():
                    found = pattern.match(line)
                    if found:
                        self.lines[name].append(found.groups())
                        if line.startswith("FAIL"):
                            self.fails.append(line[6:])
                        break
                else:
                    fail("cannot parse line %d of %s: %s" % (number, path, line))

    def all(self, name):
        if not self.lines[name]:
            if name.endswith("tally"):
                fail("%s stops before the session's tally, so the session was cut short" % self.path)
            fail("%s has no line like: %s" % (self.path, PATTERNS[name]))
        return self.lines[name]

    def one(self, name):
        found = self.all(name)
        if len(found) != 1:
            fail("%s has %d lines like: %s (expected one)" % (self.path, len(found), PATTERNS[name]))
        return found[0]

    def either(self, *names):
        found = [name for name in names if self.lines[name]]
        if len(found) != 1:
            fail("%s has no single line like: %s" % (self.path, " or ".join(PATTERNS[name] for name in names)))
        return found[0], self.one(found[0])


def read_flat(directory, corner, mode):
    log = Log(os.path.join(directory, "flat_%s_%s.log" % (corner, mode)))
    if log.one("flat_title") != (corner, mode):
        fail("%s is not of corner %s, mode %s" % (log.path, corner, mode))
    tally = log.one("flat_tally")
    if tally[:2] != (corner, mode):
        fail("%s ends with the tally of another session" % log.path)
    kind, parasitics = log.either("flat_extracted", "flat_estimated")
    if kind == "flat_extracted":
        log.extraction = "extracted, %s and %s" % parasitics[:2]
    else:
        log.extraction = "estimated from placement, %s and %s" % parasitics
    log.failed = int(tally[2])
    log.slack = log.one("slack")
    log.worst = {check: (slack, start, end) for check, slack, start, end in log.all("worst")}
    log.boundary = {}
    for instance, direction, check, slack, start, end in log.lines["boundary"]:
        log.boundary[instance, direction, check] = (float(slack), slack, start, end)
    for _, instance, direction, check in log.lines["check_boundary"]:
        log.boundary[instance, direction, check] = None
    for instance in PARTITIONS:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                if (instance, direction, check) not in log.boundary:
                    fail("%s has no %s %s %s boundary line" % (log.path, instance, direction, check))
    for check in ("setup", "hold"):
        if check not in log.worst:
            fail("%s has no worst %s line" % (log.path, check))
    log.taps = {instance: time for instance, time, _ in log.all("flat_tap")}
    log.branches = {row[0]: row[1:] for row in log.all("branch")}
    for instance in PARTITIONS:
        if instance not in log.taps:
            fail("%s has no tap of %s" % (log.path, instance))
    for branch in ("top",) + PARTITIONS:
        if branch not in log.branches:
            fail("%s has no register arrival of %s" % (log.path, branch))
    log.tap_spread = log.one("check_tap_spread")
    log.insertion = log.one("check_insertion")
    log.skew = log.one("check_flat_skew")
    return log


def read_level(directory, level, corner):
    log = Log(os.path.join(directory, "%s_%s.log" % (level, corner)))
    title = log.one("level_title")
    if title[:2] != (level, corner):
        fail("%s is not of %s at the %s corner" % (log.path, level, corner))
    log.database = title[3]
    tally = log.one("level_tally")
    if tally[:2] != (level, corner):
        fail("%s ends with the tally of another session" % log.path)
    kind, parasitics = log.either("level_extracted", "level_estimated")
    log.extraction = "extracted, %s" % parasitics[0] if kind == "level_extracted" else "estimated from placement"
    log.skew = log.one("check_level_skew")
    log.latest = log.one("check_insertion")
    log.hold_buffers = log.one("check_hold_buffers")
    log.utilization = log.one("utilization")
    if level == "caf_top":
        log.taps = {instance: time for instance, time in log.all("level_tap")}
        if sorted(log.taps) != list(PARTITIONS):
            fail("%s has taps of %s" % (log.path, ", ".join(sorted(log.taps))))
        log.tap_spread = log.one("check_tap_spread")
    return log


# RST
def literal(name):
    return "``%s``" % name


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_long_words=False, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def verdict(results):
    failed = [corner for corner, result in results if result == "FAIL"]
    return "PASS" if not failed else "FAIL (%s)" % ", ".join(failed)


def same(values, what):
    if len(set(values)) != 1:
        fail("%s differs between logs: %s" % (what, ", ".join(sorted(set(values)))))
    return values[0]


def flat_page(flat, run, commit, directory):
    text = heading("Flat timing, run %s" % run, "=")
    text += paragraph("Generated by flow/excerpt.py from the flat-timing logs in %s of run %s, commit %s. "
                      "Edit the generator or rerun it, not this page." % (directory, run, commit))
    text += paragraph("Both levels are timed together in OpenSTA, one session for each corner and mode, "
                      "with the partition netlist and its parasitics read under each of the four instances. "
                      "Parasitics:")
    for corner in CORNERS:
        extraction = same([flat[corner, mode].extraction for mode in MODES], "parasitics at %s" % corner)
        text.append("* %s corner: %s" % (corner, extraction))
    text.append("")

    text += heading("Slack", "-")
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            log = flat[corner, mode]
            rows.append([corner, mode] + list(log.slack) + [log.failed])
    text += table(["Corner", "Mode", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Failed checks"], rows)
    text += ["Times in ns.", ""]
    failures = [(corner, mode, line) for corner in CORNERS for mode in MODES for line in flat[corner, mode].fails]
    if failures:
        text += ["Failed checks:", ""]
        text += ["* %s %s: %s" % failure for failure in failures]
        text.append("")

    text += heading("Worst paths", "-")
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            for check in ("setup", "hold"):
                slack, start, end = flat[corner, mode].worst[check]
                rows.append([corner, mode, check, slack, literal(start), literal(end)])
    text += table(["Corner", "Mode", "Check", "Slack (ns)", "Startpoint", "Endpoint"], rows)

    text += heading("Partition boundaries", "-")
    text += paragraph("Worst slack in ns of the paths into each instance through its input pins and out "
                      "of it through its output pins.")
    sessions = [(corner, mode) for corner in CORNERS for mode in MODES]
    header = ["Instance", "Pins"] + ["%s %s %s" % (corner, mode, check)
                                     for corner, mode in sessions for check in ("setup", "hold")]
    rows = []
    for instance in PARTITIONS:
        for direction in ("input", "output"):
            row = [instance, direction]
            for session in sessions:
                for check in ("setup", "hold"):
                    found = flat[session].boundary[instance, direction, check]
                    row.append(found[1] if found else "none")
            rows.append(row)
    text += table(header, rows)
    text += paragraph("The worst of these paths over the four sessions, for each instance, pins and check:")
    rows = []
    for instance in PARTITIONS:
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                found = [(flat[session].boundary[instance, direction, check], session) for session in sessions]
                found = [(path, session) for path, session in found if path]
                if not found:
                    rows.append([instance, direction, check, "none", "", "", ""])
                    continue
                path, session = min(found, key=lambda item: item[0][0])
                rows.append([instance, direction, check, path[1], " ".join(session), literal(path[2]),
                             literal(path[3])])
    text += table(["Instance", "Pins", "Check", "Slack (ns)", "Session", "Startpoint", "Endpoint"], rows)
    return text


def clock_page(flat, levels, run, commit, directory):
    text = heading("Clock tree, run %s" % run, "=")
    text += paragraph("Generated by flow/excerpt.py from the flat-timing and level-report logs in %s of "
                      "run %s, commit %s. Edit the generator or rerun it, not this page." % (directory, run, commit))
    text += paragraph("Clock arrivals are those of the functional-mode flat sessions, with both levels in one "
                      "OpenSTA session, and of each level on its own in OpenROAD. Latencies are from the "
                      "``clk`` port, midway between early and late. Sources:")
    for corner in CORNERS:
        text.append("* %s corner, flat: %s" % (corner, flat[corner, "func"].extraction))
        for level in LEVELS:
            log = levels[level, corner]
            text.append("* %s corner, %s: %s, parasitics %s" % (corner, level, log.database, log.extraction))
    text.append("")

    text += heading("Taps and branches", "-")
    rows = []
    for corner in CORNERS:
        log = flat[corner, "func"]
        rows.append([corner] + [log.taps[instance] for instance in PARTITIONS] + [log.tap_spread[1],
                                                                                 log.branches["top"][3]])
    text += table(["Corner"] + ["Tap %s" % instance for instance in PARTITIONS] + ["Spread", "Top mean"], rows)
    text += paragraph("Times in ns. A tap is read at the first cell inside the partition, and the top mean "
                      "is that of the top's own registers on the fifth branch.")
    rows = []
    for corner in CORNERS:
        log = flat[corner, "func"]
        for branch in ("top",) + PARTITIONS:
            count, low, high, mean, _ = log.branches[branch]
            rows.append([corner, branch, count, low, high, mean])
    text += table(["Corner", "Registers of", "Count", "Min (ns)", "Max (ns)", "Mean (ns)"], rows)

    text += heading("Targets", "-")
    rows = []

    # Each check line holds the result first, then the value, and the limit last.
    def add(target, scope, checks):
        limit = same([check[-1] for check in checks], "limit of %s" % target)
        results = [(corner, check[0]) for corner, check in zip(CORNERS, checks)]
        rows.append([target, scope] + [check[1] for check in checks] + [limit + " ns", verdict(results)])

    add("tap arrival spread", "both levels", [flat[corner, "func"].tap_spread for corner in CORNERS])
    add("tap arrival spread", "caf_top", [levels["caf_top", corner].tap_spread for corner in CORNERS])
    add("insertion delay, pin to latest register", "both levels",
        [flat[corner, "func"].insertion for corner in CORNERS])
    for level in LEVELS:
        add("insertion delay, pin to latest register", level, [levels[level, corner].latest for corner in CORNERS])
    add("skew across the clk domain", "both levels", [flat[corner, "func"].skew for corner in CORNERS])
    for level in LEVELS:
        add("skew across the clk domain", level, [levels[level, corner].skew for corner in CORNERS])
    text += table(["Target", "Scope", "Slow (ns)", "Fast (ns)", "Limit", "Result"], rows)
    text += paragraph("The skew counts flops only. Each SRAM is clocked a little ahead of its flops on "
                      "purpose.")

    text += heading("Hold buffers and utilization", "-")
    rows = []
    for level in LEVELS:
        entries = [levels[level, corner] for corner in CORNERS]
        buffers = same([" ".join(log.hold_buffers) for log in entries], "hold buffers of %s" % level).split()
        utilization = same([" ".join(log.utilization) for log in entries], "utilization of %s" % level).split()
        result, count, area, share, cells, limit = buffers
        rows.append([level, count, area, cells, share + "%", "under %s%%" % limit, result, utilization[0] + "%"])
    text += table(["Level", "Hold buffers", "Area (um2)", "Cell area (um2)", "Share", "Limit", "Result",
                   "Utilization"], rows)
    text += paragraph("Fill and decap cells are not counted as cell area. Utilization is cell area over the "
                      "rows left free by macros, their halos and hard blockages.")
    return text


def write(path, lines):
    while lines and lines[-1] == "":
        lines.pop()
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % path)


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock tree excerpts from the report logs.")
    parser.add_argument("--reports", default="build/reports")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--out", default="runs")
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        fail("name the run and its commit, for example EXCERPT_RUN=R5 EXCERPT_COMMIT=d6af673")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        fail("commit %s is not a hash" % args.commit)

    flat = {(corner, mode): read_flat(args.reports, corner, mode) for corner in CORNERS for mode in MODES}
    levels = {(level, corner): read_level(args.reports, level, corner) for level in LEVELS for corner in CORNERS}
    flat_lines = flat_page(flat, args.run, args.commit, args.reports)
    clock_lines = clock_page(flat, levels, args.run, args.commit, args.reports)
    write(os.path.join(args.out, "flat_timing.rst"), flat_lines)
    write(os.path.join(args.out, "clock_tree.rst"), clock_lines)


if __name__ == "__main__":
    main()
