"""Summarises the timing models of a views folder for doc/integration.rst.

Usage: python3 scripts/views_summary.py VIEWS_FOLDER

Reads msm_slice_{SS,TT,FF}.lib and msm_slice_{SS,TT,FF}.clocks.rpt, which
make views writes, and prints for each corner the clock pins' capacitance,
the insertion delays, the worst setup and hold of each input group and the
range of clock-to-output delay of each output group at its budget load. It
stops with an error when a file, a group or a table is missing, so that no
figure is left out unnoticed.
"""
import bisect
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
INPUT_GROUPS = [
    ("adder_rsp_*", "clk", lambda p: p.startswith("adder_rsp_")),
    ("s_axis_* inputs", "clk", lambda p: p.startswith("s_axis_") and not p.endswith("tready")),
    ("ahb_* inputs and hresetn", "hclk", lambda p: p == "hresetn" or p.startswith("ahb_")),
]
OUTPUT_GROUPS = [
    ("adder_req_*", "clk", 5.0, lambda p: p.startswith("adder_req_")),
    ("s_axis_*_tready", "clk", 10.0, lambda p: p.startswith("s_axis_") and p.endswith("tready")),
    ("ahb_* outputs", "hclk", 10.0, lambda p: p.startswith("ahb_")),
]


def fail(message):
    sys.exit("views_summary: " + message)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def parse_lib(path):
    """Returns {pin: {"direction", "capacitance", "arcs": [(related, type, {table: (index, values)})]}}."""
    if not os.path.isfile(path):
        fail("no model " + path)
    pins = {}
    pin = None
    timing = None
    table = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
        if match:
            pin = {"direction": None, "capacitance": None, "arcs": []}
            pins[match.group(1)] = pin
            timing = None
            table = None
            continue
        if pin is None:
            continue
        if text.startswith("timing()"):
            timing = {"related": None, "type": None, "tables": {}}
            pin["arcs"].append(timing)
            continue
        match = re.match(r"(\w+)\s*:\s*\"?([^\";]+)\"?\s*;", text)
        if match:
            key, value = match.groups()
            if timing is not None and key == "related_pin":
                timing["related"] = value.strip()
            elif timing is not None and key == "timing_type":
                timing["type"] = value.strip()
            elif timing is None and key == "direction":
                pin["direction"] = value.strip()
            elif timing is None and key == "capacitance":
                pin["capacitance"] = float(value)
            continue
        match = re.match(r"(\w+)\((\w+)\)\s*\{", text)
        if match and timing is not None:
            table = {"index": None, "values": None}
            timing["tables"][match.group(1)] = table
            continue
        if table is not None and text.startswith("index_1"):
            table["index"] = numbers(text[len("index_1"):])
            continue
        if table is not None and text.startswith("values"):
            table["values"] = numbers(text[len("values"):])
            table = None
            continue
    if not pins:
        fail("no pins in " + path)
    return pins


def at_load(table, load):
    index, values = table["index"], table["values"]
    if values is None:
        fail("a table without values")
    if not index or len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail("a table that is not one-dimensional")
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def worst(tables, names):
    found = [max(tables[name]["values"]) for name in names if name in tables and tables[name]["values"]]
    if not found:
        fail("an arc without " + " or ".join(names))
    return max(found)


def base(pin):
    return pin.split("[")[0]


def summarise(folder):
    rows = {}
    for corner in CORNERS:
        pins = parse_lib(os.path.join(folder, "msm_slice_%s.lib" % corner))
        result = {"cap": {}, "setup": {}, "hold": {}, "out": {}, "latency": {}}
        for clock in ("clk", "hclk"):
            if clock not in pins or pins[clock]["capacitance"] is None:
                fail("no clock pin %s at %s" % (clock, corner))
            result["cap"][clock] = pins[clock]["capacitance"]
        for name, clock, test in INPUT_GROUPS:
            setups, holds = [], []
            for pin, data in pins.items():
                if data["direction"] != "input" or not test(base(pin)):
                    continue
                for arc in data["arcs"]:
                    if arc["related"] != clock:
                        continue
                    if arc["type"] == "setup_rising":
                        setups.append(worst(arc["tables"], ["rise_constraint", "fall_constraint"]))
                    elif arc["type"] == "hold_rising":
                        holds.append(worst(arc["tables"], ["rise_constraint", "fall_constraint"]))
            if not setups or not holds:
                fail("no setup or hold arcs for %s at %s" % (name, corner))
            result["setup"][name] = max(setups)
            result["hold"][name] = max(holds)
        for name, clock, load, test in OUTPUT_GROUPS:
            delays = []
            for pin, data in pins.items():
                if data["direction"] != "output" or not test(base(pin)):
                    continue
                for arc in data["arcs"]:
                    if arc["related"] == clock and arc["type"] == "rising_edge":
                        delays.append(max(at_load(arc["tables"][t], load) for t in ("cell_rise", "cell_fall")
                                          if t in arc["tables"]))
            if not delays:
                fail("no clock-to-output arcs for %s at %s" % (name, corner))
            result["out"][name] = (min(delays), max(delays))
        report = os.path.join(folder, "msm_slice_%s.clocks.rpt" % corner)
        if not os.path.isfile(report):
            fail("no clock report " + report)
        for line in open(report):
            words = line.split()
            if len(words) == 10 and words[1] == corner:
                result["latency"][words[0]] = (int(words[3]), float(words[5]), float(words[7]), float(words[9]))
        for clock in ("clk", "hclk"):
            if clock not in result["latency"]:
                fail("no insertion delay of %s in %s" % (clock, report))
        rows[corner] = result
    return rows


def main():
    if len(sys.argv) != 2:
        fail("usage: views_summary.py VIEWS_FOLDER")
    rows = summarise(sys.argv[1])
    join = lambda values: " / ".join("%.2f" % value for value in values)
    print("clock pin capacitance SS / TT / FF (fF)")
    for clock in ("clk", "hclk"):
        print("  %-5s %s" % (clock, join([rows[c]["cap"][clock] for c in CORNERS])))
    print("insertion delay (registers, min, mean, max ps)")
    for clock in ("clk", "hclk"):
        for corner in CORNERS:
            count, low, mean, high = rows[corner]["latency"][clock]
            print("  %-5s %s %6d %7.1f %7.1f %7.1f" % (clock, corner, count, low, mean, high))
    print("inputs: worst setup SS / TT / FF, worst hold SS / TT / FF (ps)")
    for name, _, _ in INPUT_GROUPS:
        setup = " / ".join("%.1f" % rows[c]["setup"][name] for c in CORNERS)
        hold = " / ".join("%.1f" % rows[c]["hold"][name] for c in CORNERS)
        print("  %-26s %s   %s" % (name, setup, hold))
    print("outputs: clock to output at the budget load, SS / TT / FF (ps)")
    for name, _, load, _ in OUTPUT_GROUPS:
        ranges = " / ".join("%.1f to %.1f" % rows[c]["out"][name] for c in CORNERS)
        print("  %-18s %4.0f fF  %s" % (name, load, ranges))


if __name__ == "__main__":
    main()
