# ==============================================================
# handoff_ir.py : IR drop report read from a sign-off result
# ==============================================================

# Usage: handoff_ir.py CONFIG RESULT DATABASE PERIOD_PS OUT

# The block's static IR drop is the sign-off's figure, at the simulated
# workload's power and the feed points of the revision's configuration.
# Nothing is analysed again here. The script fails, and writes no
# report, when the result is missing, is not the configuration's, is
# for another database or period, did not pass its power and ir
# checks, or lacks a figure, an item or a note that the report gives.

import hashlib
import json
import os
import re
import sys
import tomllib


def fail(message):
    sys.exit("handoff_ir: " + message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def item(check, name, path):
    for entry in check.get("items", []):
        if entry.get("name") == name:
            return entry
    fail("%s: the check has no item %s" % (path, name))


def figure(result, name, path):
    value = result.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail("%s has no figure %s" % (path, name))
    return float(value)


def main(argv):
    if len(argv) != 5:
        sys.exit("usage: see the head of %s" % sys.argv[0])
    config_path, result_dir, database, period_text, out = argv
    period_ps = float(period_text)

    # The configuration names the result's folder and the feed points
    if not os.path.isfile(config_path):
        fail("the sign-off configuration %s is missing" % config_path)
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    name = config.get("name", os.path.splitext(os.path.basename(config_path))[0])
    power_config = config.get("power", {})
    workload = power_config.get("workload")
    sources = power_config.get("sources", {})
    if not workload or not sources:
        fail("%s gives no power.workload or power.sources" % config_path)

    result_path = os.path.join(result_dir, "report.json")
    if not os.path.isfile(result_path):
        fail("%s is missing: the revision has no sign-off result" % result_path)
    with open(result_path) as handle:
        try:
            result = json.load(handle)
        except json.JSONDecodeError as error:
            fail("%s cannot be read: %s" % (result_path, error))

    # The result must be this configuration's, for this database and
    # this revision's period. Rev A and rev B may share a database, so
    # the period tells them apart.
    if result.get("name") != name:
        fail("%s is the result of %s, not of %s" % (result_path, result.get("name"), name))
    if not os.path.isfile(database):
        fail("the database %s is missing" % database)
    databases = {path: digest for path, digest in result.get("inputs", {}).items() if path.endswith(".odb")}
    if len(databases) != 1:
        fail("%s names %d databases among its inputs, where one was expected" % (result_path, len(databases)))
    (result_database, result_digest), = databases.items()
    digest = sha256(database)
    if digest != result_digest:
        fail("%s was made on another database: %s has sha256 %s, the result's %s has %s"
             % (result_path, database, digest, result_database, result_digest))
    result_period_ps = figure(result, "period_core_clk_ns", result_path) * 1000.0
    if abs(result_period_ps - period_ps) > 0.05:
        fail("%s signs core_clk off at %.1f ps, and this revision runs it at %.1f ps"
             % (result_path, result_period_ps, period_ps))

    checks = result.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks:
            fail("%s has no %s check" % (result_path, check))
        if checks[check].get("status") != "pass":
            fail("%s: the %s check is %s, not pass" % (result_path, check, checks[check].get("status")))
    power = checks["power"]
    ir = checks["ir"]

    # Power and its activity
    total = item(power, "total", result_path)["text"]
    if workload not in total:
        fail("%s: the power total '%s' is not on the configuration's workload %s" % (result_path, total, workload))
    annotated = item(power, "annotated", result_path)["text"]
    periods = [entry["text"] for entry in power.get("items", []) if entry.get("name", "").startswith("period/")]
    if not periods:
        fail("%s: the power check gives no workload period" % result_path)
    power_figures = [
        ("total", "power_mw"), ("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
        ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
        ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
    ]
    power_values = [(label, figure(result, key, result_path)) for label, key in power_figures]
    workload_ns = figure(result, "workload_ns", result_path)
    workload_nj = figure(result, "workload_energy_nj", result_path)

    # Drop of each supply that the configuration feeds
    drops = []
    pattern = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
    for net in sorted(sources):
        entry = item(ir, "drop/" + net, result_path)
        match = pattern.match(entry.get("text", ""))
        if not match or entry.get("status") != "pass":
            fail("%s: the drop of %s cannot be read or did not pass: %s" % (result_path, net, entry))
        drops.append((net,) + match.groups())
    figure(result, "ir_drop_pct", result_path)
    figure(result, "ir_drop_mv", result_path)

    # Feed points, as the configuration lists them and the check used them
    notes = " ".join(ir.get("notes", []))
    feeds = []
    for net in sorted(sources):
        points = sources[net]
        match = re.search(r"\b%s at the (\d+) points of power\.sources" % re.escape(net), notes)
        if not match:
            fail("%s: the ir check does not say where it fed %s" % (result_path, net))
        if int(match.group(1)) != len(points):
            fail("%s fed %s at %s points, and %s lists %d"
                 % (result_path, net, match.group(1), config_path, len(points)))
        layers = sorted({point[0] for point in points})
        xs = sorted({float(point[1]) for point in points})
        ys = sorted({float(point[2]) for point in points})
        pitches = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        feeds.append((net, len(points), "/".join(layers), xs, ys, pitches))

    text = []
    text.append("Static IR drop of %s, core_clk %.1f ps, from its sign-off result" % (result.get("top"), period_ps))
    text.append("")
    text.append("The block's IR drop is the sign-off's ir check at the simulated workload's power,")
    text.append("with the feed points of the revision's sign-off configuration. This report copies")
    text.append("the figures of that result; nothing is analysed again.")
    text.append("")
    text.append("%-16s %s (name %s)" % ("Configuration", config_path, name))
    text.append("%-16s %s, sha256 %s" % ("Result", result_path, sha256(result_path)))
    text.append("%-16s %s; power %s, ir %s" % ("Verdict", result.get("verdict"), power["status"], ir["status"]))
    text.append("%-16s %s, sha256 %s, the result's %s" % ("Database", database, digest, result_database))
    text.append("%-16s %.1f ps, as the result signs it off" % ("core_clk", result_period_ps))
    text.append("")
    text.append("1 Power")
    text.append("")
    text.append("  %s" % total)
    for label, value in power_values:
        text.append("  %-16s %8.1f mW" % (label, value))
    text.append("")
    text.append("  Activity: the workload %s of the configuration, %.1f ns and %.1f nJ;" % (workload, workload_ns, workload_nj))
    text.append("  %s annotated" % annotated)
    for line in periods:
        text.append("  %s" % line)
    text.append("")
    text.append("2 Static IR drop")
    text.append("")
    text.append("  %-5s %9s %9s %9s  %s" % ("Rail", "Drop, %", "Limit, %", "Drop, mV", "Worst cell, at (um)"))
    for net, percent, limit, millivolts, cell, x, y in drops:
        text.append("  %-5s %9s %9s %9s  %s (%s, %s)" % (net, percent, limit, millivolts, cell, x, y))
    text.append("")
    text.append("3 Feed points")
    text.append("")
    for net, count, layers, xs, ys, pitches in feeds:
        pitch = "%s um apart" % "/".join("%g" % value for value in pitches) if pitches else "one column"
        text.append("  %s: %d points on %s, x = %.2f to %.2f um (%d straps, %s), y = %s um"
                    % (net, count, layers, xs[0], xs[-1], len(xs), pitch, " and ".join("%.2f" % y for y in ys)))
    text.append("  A chip grid that feeds the block elsewhere is not covered by these figures.")
    text.append("")
    text.append("4 Notes of the sign-off")
    text.append("")
    for check_name, check in (("power", power), ("ir", ir)):
        for note in check.get("notes", []):
            text.append("  %s: %s" % (check_name, note))

    with open(out + ".tmp", "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(out + ".tmp", out)
    print("handoff_ir: %s from %s" % (", ".join("%s %s %%" % (drop[0], drop[1]) for drop in drops), result_path))


if __name__ == "__main__":
    main(sys.argv[1:])
