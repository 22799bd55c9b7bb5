# ==============================================================
# handoff_compare.py : timing models against the block's own STA
# ==============================================================

# Usage:
#   handoff_compare.py check OUT MODE:CODE:MODEL:BLOCK ...
#   handoff_compare.py shift IN OUT PIN RELATED PS
#
# check sets the port figures of the models against the block's for
# each mode and corner named, and fails on a difference over the bound
# that is not explained below; a failed comparison leaves OUT.failed
# and no OUT. shift copies a model with the delay tables of one output
# arc moved by PS, for the comparison's own test. The figure files are
# those of handoff_compare.tcl.

import os
import re
import sys
import textwrap

# A model figure may differ from the block's by this much, in ps
BOUND_PS = 2.0

RESET_PORTS = ("core_rst_n", "apb_presetn")

# Interfaces of the block, in the order of the report; each port falls
# in the first whose pattern matches it
INTERFACES = (
    ("resets", re.compile(r"^(core_rst_n|apb_presetn)$")),
    ("input stream", re.compile(r"^s_axis_")),
    ("output stream", re.compile(r"^m_axis_")),
    ("APB", re.compile(r"^(apb_|irq$)")),
    ("scan", re.compile(r"^scan_")),
)

FIGURES = ("setup", "hold", "out_max", "out_min", "comb_max", "comb_min", "max_delay", "min_delay")

# Differences that the comparison explains, each with the condition
# that it covers and its reason. Only a row that meets the condition
# is explained; any other difference fails.
EXPLANATIONS = (
    {
        "name": "reset bound",
        "reason": (
            "The block bounds each reset port's path to its own reset synchronizer by "
            "set_max_delay -ignore_clock_latency (its budget plus one core period), which "
            "a Liberty model cannot carry. The chip times that bound from the hand-off SDC; "
            "the figure is the block's slack under it."
        ),
        "test": lambda row: row["port"] in RESET_PORTS and row["figure"] == "max_delay"
        and row["model"] is None and row["block"] is not None,
    },
    {
        "name": "reset arc",
        "reason": (
            "Where the bound above is the only check on a reset port (func), "
            "write_timing_model turns it into a setup arc counted from the clock port, "
            "which no clocked check of the block matches. The chip takes the bound from "
            "the hand-off SDC."
        ),
        "test": lambda row: row["port"] in RESET_PORTS and row["figure"] == "setup"
        and row["model"] is not None and row["block"] is None and row["bounded"],
    },
)


def fail(message):
    sys.exit("handoff_compare: " + message)


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.search(port):
            return name
    fail("port %s belongs to no interface" % port)


def read_figures(path, side, mode, code):
    """Figures of one side: {(port, clock, figure): value or None}, with
    its clocks and port counts. Every line must parse."""
    if not os.path.isfile(path):
        fail("%s is missing" % path)
    figures = {}
    clocks = {}
    ports = None
    source = None
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["side", side, "mode", mode, "corner", code]:
        fail("%s is not the %s side of %s %s" % (path, side, mode, code))
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if ended:
            fail("%s:%d follows the end line" % (path, number))
        if words[:1] == ["source"]:
            source = line[len("source "):]
        elif len(words) == 3 and words[0] == "clock":
            clocks[words[1]] = float(words[2])
        elif len(words) == 5 and words[0] == "ports" and words[2] == "inputs" and words[4] == "outputs":
            ports = (int(words[1]), int(words[3]))
        elif len(words) == 5 and words[0] == "figure" and words[3] in FIGURES:
            key = (words[1], words[2], words[3])
            if key in figures:
                fail("%s:%d repeats %s" % (path, number, " ".join(key)))
            try:
                figures[key] = None if words[4] == "-" else float(words[4])
            except ValueError:
                fail("%s:%d has no number: %s" % (path, number, line))
        elif words == ["end"]:
            ended = True
        else:
            fail("%s:%d cannot be read: %s" % (path, number, line))
    if not ended:
        fail("%s has no end line: the session stopped early" % path)
    if not clocks or ports is None or source is None or not figures:
        fail("%s lacks its clocks, ports, source or figures" % path)
    return {"figures": figures, "clocks": clocks, "ports": ports, "source": source}


def compare(mode, code, model, block):
    """Rows of one mode and corner, each with its status."""
    if model["clocks"] != block["clocks"]:
        fail("%s %s: the model side's clocks %s differ from the block's %s"
             % (mode, code, model["clocks"], block["clocks"]))
    if model["ports"] != block["ports"]:
        fail("%s %s: the model side has %s inputs and outputs, the block %s"
             % (mode, code, model["ports"], block["ports"]))
    # Only the block can carry a set_max_delay or set_min_delay bound
    for key in model["figures"]:
        if key not in block["figures"]:
            fail("%s %s: the model side has %s, which the block side lacks" % (mode, code, " ".join(key)))
    for key in block["figures"]:
        if key not in model["figures"] and key[2] not in ("max_delay", "min_delay"):
            fail("%s %s: the block side has %s, which the model side lacks" % (mode, code, " ".join(key)))
    rows = []
    for key in sorted(block["figures"], key=lambda key: (interface(key[0]), key)):
        port, clock, figure = key
        row = {
            "mode": mode, "code": code, "port": port, "clock": clock, "figure": figure,
            "interface": interface(port),
            "model": model["figures"].get(key), "block": block["figures"][key],
            "bounded": (port, clock, "max_delay") in block["figures"],
            "difference": None, "status": None, "explanation": None,
        }
        if row["model"] is None and row["block"] is None:
            row["status"] = "none"
        else:
            if row["model"] is not None and row["block"] is not None:
                row["difference"] = row["model"] - row["block"]
                if abs(row["difference"]) <= BOUND_PS:
                    row["status"] = "ok"
            if row["status"] is None:
                for explanation in EXPLANATIONS:
                    if explanation["test"](row):
                        row["status"] = "explained"
                        row["explanation"] = explanation["name"]
                        break
            if row["status"] is None:
                row["status"] = "OVER" if row["difference"] is not None else "ONE SIDE"
        rows.append(row)
    return rows


def value(number):
    return "-" if number is None else "%.1f" % number


def check(out, pairs):
    runs = []
    for pair in pairs:
        parts = pair.split(":")
        if len(parts) != 4:
            fail("%s is not MODE:CODE:MODEL:BLOCK" % pair)
        mode, code, model_path, block_path = parts
        model = read_figures(model_path, "model", mode, code)
        block = read_figures(block_path, "block", mode, code)
        runs.append((mode, code, model, block, compare(mode, code, model, block)))

    rows = [row for run in runs for row in run[4]]
    failed = [row for row in rows if row["status"] in ("OVER", "ONE SIDE")]
    explained = [row for row in rows if row["status"] == "explained"]

    text = []
    text.append("Port timing of the hand-off models against the block's own STA")
    text.append("")
    for mode, code, model, block, _ in runs:
        clocks = ", ".join("%s %.1f ps" % item for item in sorted(block["clocks"].items()))
        text.append("%s %s: models %s" % (mode, code.upper(), model["source"]))
        text.append("%s %s: block  %s; clocks %s" % (mode, code.upper(), block["source"], clocks))
    text.append("")
    text.append("Each side times every port alike: 0 ps outside it against the clock named, 10 fF")
    text.append("on each output, no driver and no derate, propagated clocks, 30 ps of setup and")
    text.append("8 ps of hold uncertainty. The models are read as a chip reads them, the max view")
    text.append("with read_liberty -max and the min view with read_liberty -min. Figures are in ps")
    text.append("from the clock edge at the port: setup and hold of each input against each clock's")
    text.append("registers, the latest (out_max) and earliest (out_min) clock-to-output, and the")
    text.append("latest (comb_max) and earliest (comb_min) path from any input to an output.")
    text.append("max_delay is the block's slack under a set_max_delay bound, which no model carries.")
    text.append("")
    text.append("Bound: %.1f ps. A larger difference, or a figure on one side only, fails the" % BOUND_PS)
    text.append("comparison unless section 2 explains it.")
    text.append("")
    verdict = "FAIL" if failed else "PASS"
    within = [row for row in rows if row["status"] == "ok"]
    text.append("Result: %s, %d figures within the bound, %d explained, %d failed"
                % (verdict, len(within), len(explained), len(failed)))
    text.append("")

    text.append("1 Worst difference by interface (model less block)")
    text.append("")
    text.append("%-14s %-6s %-6s %8s %10s  %-18s %-9s %s"
                % ("Interface", "Mode", "Corner", "Figures", "Worst, ps", "Port", "Clock", "Figure"))
    for name, _ in INTERFACES:
        for mode, code, _, _, run_rows in runs:
            mine = [row for row in run_rows if row["interface"] == name
                    and row["difference"] is not None and row["status"] != "explained"]
            if not mine:
                text.append("%-14s %-6s %-6s %8d %10s" % (name, mode, code.upper(), 0, "-"))
                continue
            worst = max(mine, key=lambda row: abs(row["difference"]))
            text.append("%-14s %-6s %-6s %8d %+10.2f  %-18s %-9s %s"
                        % (name, mode, code.upper(), len(mine), worst["difference"],
                           worst["port"], worst["clock"], worst["figure"]))
    text.append("")

    text.append("2 Explained differences")
    text.append("")
    for explanation in EXPLANATIONS:
        mine = [row for row in explained if row["explanation"] == explanation["name"]]
        text.extend(textwrap.wrap("%s (%d figures): %s" % (explanation["name"], len(mine), explanation["reason"]), 88))
        for row in mine:
            text.append("  %-6s %-3s %-18s %-9s %-10s model %8s  block %8s"
                        % (row["mode"], row["code"].upper(), row["port"], row["clock"], row["figure"],
                           value(row["model"]), value(row["block"])))
        text.append("")

    if failed:
        text.append("3 Failed figures")
        text.append("")
        for row in failed:
            text.append("  %-6s %-3s %-18s %-9s %-10s model %8s  block %8s  %s"
                        % (row["mode"], row["code"].upper(), row["port"], row["clock"], row["figure"],
                           value(row["model"]), value(row["block"]), row["status"]))
        text.append("")

    text.append("%d Figures" % (4 if failed else 3))
    for mode, code, _, _, run_rows in runs:
        text.append("")
        text.append("%s %s" % (mode, code.upper()))
        text.append("%-14s %-18s %-9s %-10s %9s %9s %9s  %s"
                    % ("Interface", "Port", "Clock", "Figure", "Model", "Block", "Diff", "Status"))
        for row in run_rows:
            if row["status"] == "none":
                continue
            text.append("%-14s %-18s %-9s %-10s %9s %9s %9s  %s"
                        % (row["interface"], row["port"], row["clock"], row["figure"],
                           value(row["model"]), value(row["block"]), value(row["difference"]),
                           row["status"]))
        timed = {row["port"] for row in run_rows if row["status"] != "none"}
        untimed = sorted({row["port"] for row in run_rows} - timed)
        text.append("Ports with no figure on either side (constant, unread or held by case analysis): %d"
                    % len(untimed))
        for start in range(0, len(untimed), 6):
            text.append("  " + " ".join(untimed[start:start + 6]))

    report = "\n".join(text) + "\n"
    for stale in (out, out + ".failed"):
        if os.path.exists(stale):
            os.remove(stale)
    if failed:
        with open(out + ".failed", "w") as handle:
            handle.write(report)
        for row in failed[:10]:
            print("handoff_compare: %s %s %s %s %s: model %s, block %s, %s"
                  % (row["mode"], row["code"], row["port"], row["clock"], row["figure"],
                     value(row["model"]), value(row["block"]), row["status"]))
        fail("%d figures fail the %.1f ps bound; see %s.failed" % (len(failed), BOUND_PS, out))
    with open(out + ".tmp", "w") as handle:
        handle.write(report)
    os.replace(out + ".tmp", out)
    print("handoff_compare: PASS, %d figures within %.1f ps, %d explained, in %s"
          % (len(within), BOUND_PS, len(explained), out))


def shift(source, target, pin, related, picoseconds):
    """Moves the cell_rise and cell_fall tables of one output arc."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    current_pin = current_related = table = None
    moved = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            current_pin = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)";', line)
        if match:
            current_related = match.group(1)
        match = re.match(r"\s*(\w+)\(", line)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                                        "rise_constraint", "fall_constraint"):
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)$', line)
        if match and current_pin == pin and current_related == related and table in ("cell_rise", "cell_fall"):
            values = [float(item) + picoseconds for item in match.group(2).split(",")]
            lines[number] = match.group(1) + ",".join("%.5f" % item for item in values) + match.group(3)
            moved += 1
    if moved != 2:
        fail("%s has %d delay tables of %s from %s, where one arc has two" % (source, moved, pin, related))
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print("handoff_compare: %s from %s moved by %+.1f ps in %s" % (pin, related, picoseconds, target))


def main(argv):
    if len(argv) >= 3 and argv[0] == "check":
        check(argv[1], argv[2:])
    elif len(argv) == 6 and argv[0] == "shift":
        shift(argv[1], argv[2], argv[3], argv[4], float(argv[5]))
    else:
        sys.exit("usage: see the head of %s" % sys.argv[0])


if __name__ == "__main__":
    main(sys.argv[1:])
