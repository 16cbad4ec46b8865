#!/usr/bin/env python3
import argparse
import re
import sys


class Failed(Exception):
    pass


def values(numbers):
    return ", ".join(f"{number:.5f}" for number in numbers)


def read_measures(path):
    loads = None
    clock = []
    test_clock = []
    data = {}
    ready = []
    with open(path) as stream:
        for line_number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            try:
                if fields[0] == "loads":
                    loads = [float(value) for value in fields[1].split()]
                elif fields[0] in ("clock", "test_clock") and len(fields) == 6:
                    (clock if fields[0] == "clock" else test_clock).append([float(value) for value in fields[1:]])
                elif fields[0] == "data" and len(fields) == 7:
                    data.setdefault(fields[1], []).append([float(value) for value in fields[2:]])
                elif fields[0] == "ready" and len(fields) == 10:
                    ready.append([float(value) for value in fields[2:]])
                else:
                    raise Failed(f"{where}: cannot read '{line.strip()}'")
            except ValueError:
                raise Failed(f"{where}: not a number in '{line.strip()}'")
    if loads is None or len(clock) != len(loads) or len(test_clock) != len(loads) or not ready:
        raise Failed(f"{path}: incomplete measures")
    for pin, rows in data.items():
        if len(rows) != len(loads):
            raise Failed(f"{path}: {pin} has {len(rows)} loads, expected {len(loads)}")
    if sorted(data) != sorted([f"res_data[{bit}]" for bit in range(8)] + ["res_valid"]):
        raise Failed(f"{path}: result pins {sorted(data)}")
    return loads, clock, test_clock, data, ready


def increasing(clock, slew, delay, edge):
    # Below some load the driver of res_clk gives the same slew and delay at every load (r14's views:
    # 0.001, 0.02 and 0.05 pF), and a Liberty index must increase. Of the rows with one slew the first
    # is kept, and only where their delays agree within 1 ps, so that no differing row is dropped.
    kept = []
    for row in clock:
        if kept and row[slew] <= kept[-1][slew]:
            if row[slew] < kept[-1][slew] or abs(row[delay] - kept[-1][delay]) > 0.001:
                raise Failed(f"res_clk {edge} slew {row[slew]:.5f} ns at {row[0]} pF does not increase "
                             f"from {kept[-1][slew]:.5f} ns at {kept[-1][0]} pF, with another delay")
            continue
        kept.append(row)
    return kept


def pin_block(text, name):
    match = re.search(r'^(\s*)pin\("' + re.escape(name) + r'"\)\s*\{', text, re.M)
    if not match:
        raise Failed(f"no pin {name} in the Liberty")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), position + 1, match.group(1)
    raise Failed(f"pin {name} has no end")


def table(kind, template, rows, indent):
    rows = [f'"{values(row)}"' for row in rows]
    joined = (", \\\n" + indent + "         ").join(rows)
    return f"{indent}{kind}({template}) {{\n{indent}  values({joined});\n{indent}}}"


def timing(related, kind, tables, indent, when=None, sense=None):
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{related}";']
    if sense:
        lines.append(f"{indent}  timing_sense : {sense};")
    if kind:
        lines.append(f"{indent}  timing_type : {kind};")
    if when is not None:
        lines.append(f'{indent}  when : "{when}";')
        lines.append(f"{indent}  sdf_cond : \"test_mode == 1'b{0 if when.startswith('!') else 1}\";")
    for name, template, rows in tables:
        lines.append(table(name, template, rows, indent + "  "))
    lines.append(f"{indent}}}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="result port arcs in a partition view")
    parser.add_argument("lib", help="the partition's Liberty view, rewritten in place")
    parser.add_argument("measures", help="result_arcs.tcl's measures for the same corner")
    arguments = parser.parse_args()
    try:
        loads, clock, test_clock, data, ready = read_measures(arguments.measures)
        text = open(arguments.lib).read()
        if "result_load" in text:
            raise Failed(f"{arguments.lib} already has result arcs")

        # clock rows: load, fall delay, rise delay, fall slew, rise slew
        clock_fall_slews = [row[3] for row in clock]
        clock_rise_slews = [row[4] for row in clock]
        # the slews index the tables against res_clk, so each must be larger than the one before
        fall_rows = increasing(clock, 3, 1, "fall")
        rise_rows = increasing(clock, 4, 2, "rise")
        templates = (
            "  lu_table_template(result_load) {\n"
            "    variable_1 : total_output_net_capacitance;\n"
            f'    index_1("{values(loads)}");\n'
            "  }\n"
            "  lu_table_template(result_clock_load) {\n"
            "    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n"
            f'    index_1("{values(row[3] for row in fall_rows)}");\n'
            f'    index_2("{values(loads)}");\n'
            "  }\n"
            "  lu_table_template(result_clock) {\n"
            "    variable_1 : related_pin_transition;\n"
            f'    index_1("{values(row[4] for row in rise_rows)}");\n'
            "  }\n")
        anchor = text.find("  type (")
        if anchor < 0:
            raise Failed(f"{arguments.lib}: no type group to place the templates before")
        text = text[:anchor] + templates + text[anchor:]

        # res_clk: from core_clk, through the divider in use and straight through the multiplexer in test mode
        start, end, indent = pin_block(text, "res_clk")
        capacitance = re.search(r"capacitance\s*:\s*([0-9.eE+-]+)", text[start:end])
        inner = indent + "  "
        block = [f'{indent}pin("res_clk") {{', f"{inner}direction : output;"]
        if capacitance:
            block.append(f"{inner}capacitance : {capacitance.group(1)};")
        block.append(timing("core_clk", "rising_edge", [
            ("cell_rise", "result_load", [[row[2] for row in clock]]),
            ("rise_transition", "result_load", [clock_rise_slews]),
            ("cell_fall", "result_load", [[row[1] for row in clock]]),
            ("fall_transition", "result_load", [clock_fall_slews])], inner, when="!test_mode"))
        block.append(timing("core_clk", None, [
            ("cell_rise", "result_load", [[row[1] for row in test_clock]]),
            ("rise_transition", "result_load", [[row[3] for row in test_clock]]),
            ("cell_fall", "result_load", [[row[2] for row in test_clock]]),
            ("fall_transition", "result_load", [[row[4] for row in test_clock]])], inner,
            when="test_mode", sense="positive_unate"))
        block.append(f"{indent}}}")
        text = text[:start] + "\n".join(block) + text[end:]

        # data: from the falling res_clk edge at the pin, against res_clk's slew and the data pin's load;
        # arcs that write_timing_model gave a data pin are the scan path's and hold in test mode only
        for pin, rows in data.items():
            start, end, indent = pin_block(text, pin)
            inner = indent + "  "
            old = text[start:end]
            old = re.sub(r"(timing\(\)\s*\{)", r'\1\n' + inner + '  when : "test_mode";\n' + inner +
                         "  sdf_cond : \"test_mode == 1'b1\";", old)
            # rows: load, rise arrival, fall arrival, rise slew, fall slew; clock row: fall arrival
            rise = [[row[1] - clock_row[1] for row in rows] for clock_row in fall_rows]
            fall = [[row[2] - clock_row[1] for row in rows] for clock_row in fall_rows]
            rise_slew = [[row[3] for row in rows] for _ in fall_rows]
            fall_slew = [[row[4] for row in rows] for _ in fall_rows]
            arc = timing("res_clk", "falling_edge", [
                ("cell_rise", "result_clock_load", rise), ("rise_transition", "result_clock_load", rise_slew),
                ("cell_fall", "result_clock_load", fall), ("fall_transition", "result_clock_load", fall_slew)],
                inner, when="!test_mode")
            closing = old.rstrip().rfind("}")
            text = text[:start] + old[:closing].rstrip() + "\n" + arc + "\n" + indent + "}" + text[end:]

        # res_ready: setup and hold at the pin against the rising res_clk edge that samples it
        # ready rows: path max rise, max fall, min rise, min fall, clock arrival max, min, setup, hold
        path_max = max(max(row[0], row[1]) for row in ready)
        path_min = min(min(row[2], row[3]) for row in ready)
        capture_max = max(row[4] for row in ready)
        capture_min = min(row[5] for row in ready)
        setup = max(row[6] for row in ready)
        hold = max(row[7] for row in ready)
        setup_rows = [[path_max + setup - capture_min + row[2] for row in rise_rows]]
        hold_rows = [[hold - path_min + capture_max - row[2] for row in rise_rows]]
        start, end, indent = pin_block(text, "res_ready")
        inner = indent + "  "
        old = text[start:end]
        closing = old.rstrip().rfind("}")
        arcs = [timing("res_clk", "setup_rising", [("rise_constraint", "result_clock", setup_rows),
                                                   ("fall_constraint", "result_clock", setup_rows)], inner, when="!test_mode"),
                timing("res_clk", "hold_rising", [("rise_constraint", "result_clock", hold_rows),
                                                  ("fall_constraint", "result_clock", hold_rows)], inner, when="!test_mode")]
        text = text[:start] + old[:closing].rstrip() + "\n" + "\n".join(arcs) + "\n" + indent + "}" + text[end:]

        with open(arguments.lib, "w") as stream:
            stream.write(text)
        print(f"result_arcs: {arguments.lib}: res_clk from core_clk {clock[0][1]:.3f} to {clock[-1][1]:.3f} ns (fall), "
              f"data after res_clk {min(min(r) for r in rise + fall):.3f} to {max(max(r) for r in rise + fall):.3f} ns, "
              f"res_ready setup {min(setup_rows[0]):.3f} to {max(setup_rows[0]):.3f} ns")
    except (Failed, OSError) as error:
        print(f"result_arcs: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
