#!/usr/bin/env python3
"""Writes the bank's budget view: its timing view with every port arc replaced by the partition's port budget."""

import argparse
import bisect
import re
import sys


class ViewError(Exception):
    pass


# BUDGETS
def sdc_number(text, pattern, path):
    values = [float(value) for value in re.findall(pattern, text, re.M)]
    if not values:
        raise ViewError(f"{path}: nothing matches {pattern!r}")
    return values


def read_budgets(bank_sdc, top_sdc):
    bank = open(bank_sdc).read()
    top = open(top_sdc).read()
    budgets = {}
    for name in ("input_max", "input_min", "output_max", "output_min"):
        budgets[name] = sdc_number(bank, rf"^\s*set\s+{name}\s+(-?[\d.]+)\s*$", bank_sdc)[0]
    # The functional clock is the fastest of the bank's modes; a period may be given by the core cycle's variable.
    periods = re.findall(r"create_clock\s+-name\s+clk\s+-period\s+(\$core_period|[\d.]+)", bank)
    if not periods:
        raise ViewError(f"{bank_sdc}: no create_clock of clk with a period")
    if "$core_period" in periods:
        periods = [value for value in periods if value != "$core_period"]
        periods += sdc_number(bank, r"^\s*set\s+core_period\s+([\d.]+)\s*$", bank_sdc)[:1]
    budgets["period"] = min(float(value) for value in periods)
    budgets["load"] = sdc_number(bank, r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", bank_sdc)[0]
    for side in ("setup", "hold"):
        budgets[f"bank_{side}"] = sdc_number(bank, rf"set_clock_uncertainty\s+-{side}\s+([\d.]+)", bank_sdc)[0]
        budgets[f"top_{side}"] = sdc_number(top, rf"set_clock_uncertainty\s+-{side}\s+([\d.]+)", top_sdc)[0]
    return budgets


def read_mean(path, corner):
    words = open(path).read().split()
    if len(words) != 3 or words[0] != "mean" or words[1] != corner:
        raise ViewError(f"{path}: expected 'mean {corner} PS', found {' '.join(words)!r}")
    return float(words[2])


def pin_budget(name, direction, budgets):
    if direction not in ("input", "output"):
        raise ViewError(f"pin {name} has no direction before its arcs")
    if direction == "input":
        return budgets["input_max"], budgets["input_min"]
    return budgets["output_max"], budgets["output_min"]


# LIBERTY
def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(points, values, x, extrapolate=False):
    if len(points) == 1:
        return values[0]
    if not extrapolate and x <= points[0]:
        return values[0]
    if not extrapolate and x >= points[-1]:
        return values[-1]
    index = min(max(bisect.bisect_right(points, x), 1), len(points) - 1)
    x0, x1 = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (x - x0) / (x1 - x0)


def format_table(rows):
    return " values(" + ", ".join("\"" + ",".join(f"{value:.2f}" for value in row) + "\"" for row in rows) + ");"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="the bank's timing view of one corner")
    parser.add_argument("--mean", required=True, help="the bank's mean clock arrival at its registers at that corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--bank-sdc", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        budgets = read_budgets(arguments.bank_sdc, arguments.top_sdc)
        mean = read_mean(arguments.mean, arguments.corner)
        text = open(arguments.view).read()
        result, counts = rewrite(text, budgets, mean)
    except (ViewError, OSError, ValueError) as error:
        sys.exit(f"budget view: FAIL {error}")
    with open(arguments.output, "w") as handle:
        handle.write(result)
    print(f"budget view: {arguments.corner} mean {mean:.1f} ps, {counts['setup_rising']} setup and "
          f"{counts['hold_rising']} hold arcs, {counts['late']} late and {counts['early']} early output arcs")


def rewrite(text, budgets, mean):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+);", body)
        indices = [numbers(index) for index in re.findall(r"index_\d\(\"([^\"]*)\"\)", body)]
        templates[name] = list(zip(variables, indices))

    # The clock's latency to the registers rises with the slew at the bank's clock pin. The mean follows the
    # latest register's latency in the view, from the mean at a sharp edge where the bank's flow measured it.
    latest = re.search(r"timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)",
                       text)
    if not latest:
        raise ViewError("the view has no max_clock_tree_path")
    slews = templates[latest.group(1)][0][1]
    latencies = numbers(latest.group(2))
    mean_at = lambda slew: mean + interpolate(slews, latencies, slew) - latencies[0]

    period = budgets["period"]
    lines = text.split("\n")
    output = []
    counts = {"setup_rising": 0, "hold_rising": 0, "late": 0, "early": 0}
    pin = direction = None
    timing_type = None
    early = False
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*pin\(\"([^\"]+)\"\)\s*\{", line)
        if match:
            pin, direction = match.group(1), None
        match = re.match(r"\s*direction\s*:\s*(\w+);", line)
        if match:
            direction = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type, early = None, False
        match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if match:
            timing_type = match.group(1)
        if re.match(r"\s*sdf_cond\s*:", line):
            early = True
        match = re.match(r"(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{", line)
        kind = match and (match.group(2) in ("rise_constraint", "fall_constraint") and
                          timing_type in ("setup_rising", "hold_rising") or
                          match.group(2) in ("cell_rise", "cell_fall") and timing_type == "rising_edge")
        # Scan ports switch only while shifting, where the sign-off times them at the shift clock. The layout
        # times them at the functional clock for their hold alone, so they keep the view's own arcs.
        if not kind or pin.startswith("scan_"):
            output.append(line)
            index += 1
            continue
        template = templates.get(match.group(3))
        if template is None:
            raise ViewError(f"pin {pin}: table {match.group(3)} has no template")
        end = index + 1
        while not lines[end].strip().startswith("}"):
            end += 1
        maximum, minimum = pin_budget(pin, direction, budgets)
        # Times in the view count from the clock at the bank's pin, and the top adds its own uncertainty.
        if timing_type == "setup_rising":
            value = lambda slew: period - budgets["top_setup"] - maximum - mean_at(slew)
        elif timing_type == "hold_rising":
            value = lambda slew: mean_at(slew) + minimum - budgets["top_hold"]
        elif early:
            value = lambda slew: mean_at(slew) + budgets["bank_hold"] - minimum
        else:
            value = lambda slew: period - budgets["bank_setup"] - maximum + mean_at(slew)
        clock_axis = [number for number, (variable, _) in enumerate(template)
                      if variable in ("related_pin_transition", "input_net_transition")]
        if len(clock_axis) != 1:
            raise ViewError(f"pin {pin}: table {match.group(3)} has no clock slew axis")
        axes = [points for _, points in template]
        if timing_type == "rising_edge":
            # An output keeps the view's own rise with its load, counted from the load of the bank's constraints,
            # so that its drive and slew stay the view's.
            rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", "".join(lines[index + 1:end]))]
            load_axis = [number for number, (variable, _) in enumerate(template)
                         if variable == "total_output_net_capacitance"]
            if len(axes) != 2 or clock_axis[0] != 0 or load_axis != [1] or len(rows) != len(axes[0]):
                raise ViewError(f"pin {pin}: output table {match.group(3)} is not clock slew by load")
            loads = axes[1]
            rows = [[value(slew) + delay - interpolate(loads, row, budgets["load"], extrapolate=True) for delay in row]
                    for slew, row in zip(axes[0], rows)]
        elif len(axes) == 1:
            rows = [[value(slew) for slew in axes[0]]]
        elif clock_axis[0] == 0:
            rows = [[value(slew)] * len(axes[1]) for slew in axes[0]]
        else:
            rows = [[value(slew) for slew in axes[1]] for _ in axes[0]]
        output.append(line)
        output.append(format_table(rows))
        output.append(lines[end])
        if timing_type == "rising_edge":
            counts["early" if early else "late"] += match.group(2) == "cell_rise"
        else:
            counts[timing_type] += match.group(2) == "rise_constraint"
        index = end + 1
    if not counts["setup_rising"] or counts["setup_rising"] != counts["hold_rising"] or counts["late"] != counts["early"]:
        raise ViewError(f"unexpected arcs in the view: {counts}")
    result = "\n".join(output)
    result = re.sub(r"library \((\w+)\)", lambda found: f"library ({found.group(1)}_budget)", result, count=1)
    return result, counts


if __name__ == "__main__":
    main()
