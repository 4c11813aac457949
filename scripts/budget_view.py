#!/usr/bin/env python3
"""Write a budget view of the bank: its slow Liberty with the port arcs raised to the budgets.

The top's layout flow normally times each partition by its real view, so it is free to spend on its
own wires what the partition leaves of the cycle. With this view it sees each partition port as if the
partition took its whole share of the budget, and closes its own side of every port to the budget.

An output's clock-to-output arc is raised to L + period - uncertainty - budget, and an input's setup
arc to period - uncertainty - L - budget, where L is the partition's mean clock latency from its clock
pin to its flops. Every entry of a table is raised to that floor, so the arc is the budget's at any slew
and load where the real arc is faster. The flat budget check counts the partition's own side up to the
pin at the load that the top puts on it, and a table shifted as a whole would count the load a second
time. Sign-off and the flat check keep the real view.

usage: budget_view.py IN.lib OUT.lib SDC LATENCY_PS [PERIOD_PS UNCERTAINTY_PS]
"""
import fnmatch
import re
import sys


def budgets(sdc):
    """The max budget of each port pattern, from the last set_*_delay -max line that names it."""
    found = []
    for line in open(sdc):
        match = re.match(r"\s*set_(input|output)_delay\s.*-max\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            found.append((match.group(1), float(match.group(2)), match.group(3).split()))
        elif re.match(r"\s*set_(input|output)_delay\s.*-max", line):
            sys.exit("budget_view: unparsed budget line: " + line.strip())
    return found


def budget_of(port, direction, table):
    value = None
    for kind, delay, patterns in table:
        if kind == direction and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            value = delay
    return value


def shift_values(block, floor):
    """Raise every entry of the values() table of block to at least floor; return the largest raise."""
    head, found, tail = block.partition("values")
    if not found:
        return block, 0.0
    raised = [0.0]

    def clamp(match):
        values = []
        for text in match.group(0).split(","):
            value = float(text)
            raised[0] = max(raised[0], floor - value)
            values.append("%.2f" % max(value, floor))
        return ",".join(values)

    tail = re.sub(r"[-\d.eE+]+(?:,[-\d.eE+]+)*", clamp, tail)
    if raised[0] <= 0.0:
        return block, 0.0
    return head + "values" + tail, raised[0]


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    source, target, sdc, latency = sys.argv[1:5]
    period, uncertainty = (float(sys.argv[5]), float(sys.argv[6])) if len(sys.argv) == 7 else (1000.0, 30.0)
    latency = float(latency)
    table = budgets(sdc)
    text = open(source).read()
    out = []
    position = 0
    raised = {"output": 0, "input": 0}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = pin.group(1)
        start = pin.end()
        end = text.find("\n    pin(", start)
        end = len(text) if end < 0 else end
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction or direction.group(1) not in ("input", "output") or name == "clk":
            continue
        direction = direction.group(1)
        port = name
        if port.startswith("scan_"):
            # The scan ports carry data only in the shift mode, whose 10 ns clock leaves them free
            continue
        limit = budget_of(re.sub(r"\[\d+\]$", "", port), direction, table) or budget_of(port, direction, table)
        if limit is None:
            continue
        if direction == "output":
            floor = latency + period - uncertainty - limit
            groups = ("cell_rise", "cell_fall")
            kinds = ("rising_edge",)
        else:
            floor = period - uncertainty - latency - limit
            groups = ("rise_constraint", "fall_constraint")
            kinds = ("setup_rising",)
        pieces = re.split(r"(\n\s*timing\(\)\s*\{)", body)
        changed = False
        for i in range(2, len(pieces), 2):
            arc = pieces[i]
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            if not kind or kind.group(1) not in kinds:
                continue
            for group in groups:
                for block in re.finditer(group + r"\([^)]*\)\s*\{[^}]*\}", arc):
                    new, offset = shift_values(block.group(0), floor)
                    if offset:
                        arc = arc.replace(block.group(0), new)
                        changed = True
            pieces[i] = arc
        if changed:
            raised[direction] += 1
            out.append(text[position:start])
            out.append("".join(pieces))
            position = end
    out.append(text[position:])
    open(target, "w").write("".join(out))
    print("budget_view: %d outputs and %d inputs raised to their budgets, latency %.1f ps"
          % (raised["output"], raised["input"], latency))


if __name__ == "__main__":
    main()
