#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}
COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF")

# Register name prefixes inside one lane, in the order they are matched.
LANE_FUNCTIONS = [
    ("timing copies", r"^timing_copy|^(slot|grid_slot|write_pointer|lag_reference|lag_near_reference|"
                      r"lag_valid_reference|search_read_delay|orbit_end_count|resync_seen|dwell)$"),
    ("host settings", r"^(read_slot_held|relock_held|mask_held|run_held)$"),
    ("word checks", r"^(history|history_parity|marker_history|word_check|check_|frame_expected)"),
    ("alignment flags", r"^alignment_errors"),
    ("delay-line driver", r"^(tap|tap_ready|target_last|delay_loadn|delay_move|delay_direction|tap_move|tap_direction|tap_target|tap_down)$"),
    ("eye sweep", r"^(center|sweep_ready|sweep_good|tap_judged|run_start|run_length|run_reaches_best|best_start|best_length|tick_seen|step|scan_)"),
    ("lock control", r"^(state|count|found_marker|alignment|lock_|tries|choose_wait)"),
    ("arrival and margin", r"^(tap_interval|arrival|margin_bad|margin_flag|capture_previous)"),
    ("capture", r"^(last_word|previous_word|captured_payload|captured_marker|captured_failed|write_first|capture_)"),
    ("deskew", r"^(deskew|early_index|search_index|pointer_ahead|search_ahead|early_in_range|search_in_range|early_word|search_word)"),
    ("BC0 tracking", r"^(missed_orbit|missed_reference|offset_pending|lag|lag_near|parity_event|reference_event|"
                     r"bc0_delay|lag_fresh|frame_event|lock_loss_event|reference_carry)$"),
    ("error limit", r"^(failures|limit|word_error_event|trip_event)"),
    ("masking", r"^active_gate"),
    ("status", r"^status"),
]

LANES = 30

# Rows of the specification's receiver table: own functions of the lane and shared parts spread over the lanes.
PLAN_ROWS = [
    ("Eye sweep", ["delay-line driver", "eye sweep"], ["eye sweep"]),
    ("Bit and word alignment, frame and parity", ["word checks", "alignment flags", "capture"], ["input stage"]),
    ("Lock state, BC0 tracking, orbit position", ["lock control", "BC0 tracking", "host settings"], []),
    ("Failing-word count and error limit", ["error limit"], []),
    ("Arrival and margin check", ["arrival and margin"], []),
    ("Deskew read and range", ["deskew"], []),
    ("Masking", ["masking"], ["unit outputs"]),
    ("Error counters", [], ["error counters"]),
    ("Status and its read multiplexer", ["status"], ["register read"]),
    ("Grid and counter copies", ["timing copies"], ["grid and timing"]),
]

LANE_PATTERN = re.compile(r"^lanes\[(\d+)\]\.receiver\.(.*)$")


def lane_function(name):
    for function, pattern in LANE_FUNCTIONS:
        if re.search(pattern, name):
            return function
    return None


def classify(name, single=False, strict=True):
    if single:
        name = "lanes[0].receiver." + name
    match = LANE_PATTERN.match(name)
    if match:
        local = match.group(2)
        function = lane_function(local)
        if function is None:
            if not strict:
                return None
            raise SystemExit("unclassified lane register: " + name)
        return "lane %d" % int(match.group(1)), function
    if name.startswith("counters."):
        return "shared", "error counters"
    if name.startswith("input_pads[") or name.startswith("reset_stage_"):
        return "shared", "input stage"
    if re.match(r"^(lane_read_data|group_status|group_index|group_register|counter_value|counter_cleared|lane_valid|selected_)", name):
        return "shared", "register read"
    if re.match(r"^(slot_ahead|grid_ahead|pointer_ahead|search_ahead|reference_|search_lowest|search_highest|"
                r"orbit_last|error_limit|resync_held|search_bc0|search_delay|dwell_|right_loadn|early_bc0)", name):
        return "shared", "grid and timing"
    if re.match(r"^(sweep|eye_)", name):
        return "shared", "eye sweep"
    raise SystemExit("unclassified register: " + name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lane_receivers")
    parser.add_argument("--lanes", default="0,24,29", help="lanes to list one by one")
    arguments = parser.parse_args()
    single = arguments.top == "lane_receiver"
    if single:
        arguments.lanes = "0"

    with open(arguments.netlist) as handle:
        module = json.load(handle)["modules"][arguments.top]

    # SINKS OF EVERY NET BIT
    sinks = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    if not isinstance(bit, str):
                        sinks[bit].append(cell_name)

    # Tap outputs belong to the masking of their lane.
    lane_of_output = {"early_pads": lambda index: index // 10, "search_pads": lambda index: index // 10,
                      "upper_border": lambda index: 24 + index // 10, "lower_border": lambda index: 27 + index // 10,
                      "lane_locked": lambda index: index, "lane_active": lambda index: index}
    output_bits = {}
    for port_name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if single:
                    output_bits[bit] = ("lane 0", "masking" if port_name in ("early_word", "search_word") else "status")
                elif port_name in lane_of_output:
                    output_bits[bit] = ("lane %d" % lane_of_output[port_name](index), "masking")
                else:
                    output_bits[bit] = ("shared", "unit outputs")

    # Registers that synthesis renamed are found by the names of the nets they drive.
    net_names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if not net.get("hide_name", 0):
            for bit in net["bits"]:
                net_names[bit].append(name)

    def owner_of_state(cell_name, cell):
        name = re.sub(r"_TRELLIS_FF_Q.*$", "", cell_name)
        name = re.sub(r"\.(bits\[\d+\]\.held|\d+\.\d+(_RAD)?)$", "", name)
        owner = classify(name, single, strict=False)
        if owner is not None:
            return owner
        output = cell["connections"]["Q" if cell["type"] == "TRELLIS_FF" else "DO"]
        for candidate in sorted(net_names[output[0]], key=len):
            owner = classify(candidate, single, strict=False)
            if owner is not None:
                return owner
        return classify(name, single)

    # ENDPOINTS REACHED FROM EACH COMBINATIONAL CELL
    cells = module["cells"]
    endpoints_of = {}

    def endpoints(cell_name):
        if cell_name in endpoints_of:
            return endpoints_of[cell_name]
        endpoints_of[cell_name] = frozenset()
        found = set()
        cell = cells[cell_name]
        for port, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            for bit in cell["connections"][port]:
                if isinstance(bit, str):
                    continue
                if bit in output_bits:
                    found.add(output_bits[bit])
                for sink in sinks[bit]:
                    if cells[sink]["type"] in COMBINATIONAL:
                        found |= endpoints(sink)
                    elif cells[sink]["type"] in ("TRELLIS_FF", "TRELLIS_DPR16X4"):
                        found.add(owner_of_state(sink, cells[sink]))
        endpoints_of[cell_name] = frozenset(found)
        return endpoints_of[cell_name]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(lambda: collections.Counter())
    for cell_name, cell in cells.items():
        kind = cell["type"]
        if kind not in COUNTED:
            continue
        if kind in COMBINATIONAL:
            reached = endpoints(cell_name)
            if not reached:
                table[("unused", "unused")][kind] += 1.0
                continue
            for owner in reached:
                table[owner][kind] += 1.0 / len(reached)
        else:
            table[owner_of_state(cell_name, cell)][kind] += 1.0

    # REPORT
    def equivalents(counts):
        return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]

    def row(label, counts):
        print("%-34s %7.1f %6.1f %7.1f %7.1f %8.1f" % (label, counts["LUT4"], counts["CCU2C"],
              counts["TRELLIS_DPR16X4"], counts["TRELLIS_FF"], equivalents(counts)))

    header = "%-34s %7s %6s %7s %7s %8s" % ("Part", "LUT4", "CCU2C", "DPR16X4", "FF", "LUT-eq")
    functions = [function for function, _ in LANE_FUNCTIONS]
    for lane in [int(text) for text in arguments.lanes.split(",")]:
        print("lane %d" % lane)
        print(header)
        total = collections.Counter()
        for function in functions:
            counts = table.get(("lane %d" % lane, function), collections.Counter())
            row(function, counts)
            total.update(counts)
        row("total", total)
        print()

    print("shared")
    print(header)
    shared_total = collections.Counter()
    for (owner, function), counts in sorted(table.items()):
        if owner in ("shared", "unused"):
            row(function, counts)
            shared_total.update(counts)
    row("total", shared_total)
    print()

    grand = collections.Counter()
    for counts in table.values():
        grand.update(counts)
    print("unit")
    print(header)
    row("all cells", grand)

    # PLAN ROWS
    # LUT-equivalents per lane in the rows of the specification's receiver table, with the shared parts
    # spread evenly over the lanes.
    if single:
        return
    lanes = [int(text) for text in arguments.lanes.split(",")]
    print()
    print("plan rows, LUT-equivalents, shared parts over %d lanes" % LANES)
    print("%-44s" % "Part" + "".join("%9s" % ("lane %d" % lane) for lane in lanes))
    totals = collections.Counter()
    for label, own, shared in PLAN_ROWS:
        values = []
        for lane in lanes:
            value = sum(equivalents(table.get(("lane %d" % lane, function), collections.Counter())) for function in own)
            value += sum(equivalents(table.get(("shared", function), collections.Counter())) for function in shared) / LANES
            totals[lane] += value
            values.append(value)
        print("%-44s" % label + "".join("%9.0f" % value for value in values))
    print("%-44s" % "total" + "".join("%9.0f" % totals[lane] for lane in lanes))


if __name__ == "__main__":
    main()
