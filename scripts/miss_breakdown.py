#!/usr/bin/env python3
"""Break the miss unit's synthesized cells down by structure.

Reads the gate netlist of the miss unit synthesized alone (make unit-sizes) and charges every cell to a structure of
the plan's Miss handling section:

- a register by its RTL name (STRUCTURES below);
- a combinational cell by what it feeds: the structures whose registers or output ports lie in its fan-out cone.
  A cell that feeds one structure alone is that structure's; a cell that feeds several is shared, and is split
  evenly among them in the totals. The shared cells are also listed by the set of structures that they feed.

Usage: miss_breakdown.py NETLIST [--rows FILE]
It fails on a register or an output port that no structure claims, on a cell whose output pin it cannot tell, and
on a loop of combinational cells.
"""

import re
import sys
from collections import defaultdict

# STRUCTURES
# Register base names and output ports, each with its structure; line and slot state also by part.
STRUCTURES = [
    ("allocate stage", r"prev_new|prev_way|prev_complete|prev_complete_way", r"alloc_en|alloc_way"),
    ("line state: pin counts", r"pin_count|line_pinned|pin_[a-z_]+", None),
    ("line state: LRU", r"lru_age", None),
    ("line state: entries of pending lines", r"line_entry|entry_open", None),
    ("request table", r"entry_grid|entry_material|entry_tile_u|entry_tile_v|entry_way|entry_done|req_data|req_valid"
     r"|send_ptr|tail_ptr|head_ptr|entries_used|entries_free|entries_unsent", r"req_valid|req_data|stat_entries"),
    ("fill sequencer", r"receive_ptr|receive_beat|entries_outstanding|fill_error",
     r"fill_push|fill_push_grid|fill_push_set|fill_push_way|fill_push_quad|fill_push_entry|fill_error"),
    ("slot state: wait vectors", r"slot_wait|wait_[a-z_]+|g_wait\.entry", None),
    ("slot state: waiting and retry flags", r"slot_waiting|slot_retry", None),
    ("oldest-first selects and re-lookup", r"lookup_rd_slot|lookup_rd_kind|lookup_rd_en|retry_pending"
     r"|relookups_in_flight|retry_in_flight", r"lookup_rd_en|lookup_rd_slot|lookup_rd_kind|retry_pending"),
    ("issue queue", r"queue_[a-z_]+|issue_phase|credits",
     r"rd_en|rd_grid|rd_slot|rd_material|rd_frac|rd_parity|rd_word"),
]

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def fail(message):
    print(f"miss-breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def base_name(instance):
    name = instance.lstrip("\\")
    name = name.split("$")[0]
    return re.sub(r"\[[^\]]*\]", "", name).strip()


def structure_of(name, column):
    for index, entry in enumerate(STRUCTURES):
        pattern = entry[column]
        if pattern and re.fullmatch(pattern, name):
            return index
    return None


def main():
    if len(sys.argv) < 2:
        fail("usage: miss_breakdown.py NETLIST [--rows FILE]")
    text = open(sys.argv[1]).read()
    body = text[text.index(");") + 2:]
    outputs = set(match.group(2) for match in OUTPUT.finditer(text))

    cells = []
    driver = {}
    for match in CELL.finditer(body):
        kind, instance, pins = match.groups()
        if kind in ("input", "output", "wire", "module", "assign"):
            continue
        connections = PIN.findall(pins)
        outs = [net for pin, net in connections if pin in OUTPUT_PINS]
        ins = [net for pin, net in connections if pin not in OUTPUT_PINS and net]
        if not outs:
            fail(f"no output pin on {kind} {instance}")
        index = len(cells)
        sequential = kind.startswith(("DFF", "DHL", "DLL", "SDF", "ASYNC_DFF"))
        cells.append((kind, instance, ins, outs, sequential))
        for net in outs:
            driver[net] = index
    if re.search(r"^\s*assign\b", body, re.M):
        fail("the netlist has assign statements, which this script does not read")
    if not cells:
        fail("no cells read")

    # ENDPOINTS
    fanout = defaultdict(list)
    for index, (_, _, ins, _, _) in enumerate(cells):
        for net in ins:
            if net in driver:
                fanout[driver[net]].append(index)
    own = {}
    for index, (kind, instance, _, outs, sequential) in enumerate(cells):
        mask = 0
        if sequential:
            structure = structure_of(base_name(instance), 1)
            if structure is None:
                fail(f"register {instance} belongs to no structure")
            own[index] = structure
        for net in outs:
            port = re.sub(r"\[.*", "", net.strip())
            if port in outputs:
                structure = structure_of(port, 2)
                if structure is None:
                    fail(f"output port {net} belongs to no structure")
                mask |= 1 << structure
        cells[index] = cells[index] + (mask,)

    # FAN-OUT CONES
    # The mask of a combinational cell is the set of structures that it reaches before a register.
    masks = [None] * len(cells)
    state = [0] * len(cells)
    for start in range(len(cells)):
        if state[start] or cells[start][4]:
            continue
        stack = [(start, 0)]
        while stack:
            node, position = stack.pop()
            if position == 0:
                if state[node] == 2:
                    continue
                state[node] = 1
            successors = fanout[node]
            if position < len(successors):
                stack.append((node, position + 1))
                successor = successors[position]
                if cells[successor][4] or state[successor] == 2:
                    continue
                if state[successor] == 1:
                    fail(f"combinational loop through {cells[successor][1]}")
                stack.append((successor, 0))
                continue
            mask = cells[node][5]
            for successor in successors:
                if cells[successor][4]:
                    mask |= 1 << own[successor]
                else:
                    mask |= masks[successor]
            masks[node] = mask
            state[node] = 2

    # TOTALS
    count = len(STRUCTURES)
    registers = [0] * count
    alone = [0] * count
    split = [0.0] * count
    shared = defaultdict(int)
    unused = 0
    for index, cell in enumerate(cells):
        if cell[4]:
            registers[own[index]] += 1
            continue
        mask = masks[index]
        members = [s for s in range(count) if mask >> s & 1]
        if not members:
            unused += 1
            continue
        if len(members) == 1:
            alone[members[0]] += 1
        else:
            shared[tuple(members)] += 1
            for member in members:
                split[member] += 1.0 / len(members)

    total = len(cells)
    print(f"miss unit: {total} cells, {sum(registers)} registers, from {sys.argv[1]}")
    print(f"{'structure':<40} {'registers':>9} {'logic alone':>11} {'logic shared':>12} {'total':>9} {'share':>6}")
    rows = []
    for s, entry in enumerate(STRUCTURES):
        whole = registers[s] + alone[s] + split[s]
        rows.append((entry[0], registers[s], alone[s], split[s], whole))
        print(f"{entry[0]:<40} {registers[s]:>9} {alone[s]:>11} {split[s]:>12.0f} {whole:>9.0f} {100 * whole / total:>5.1f}%")
    print(f"{'feeding nothing':<40} {0:>9} {unused:>11} {0:>12} {unused:>9} {100 * unused / total:>5.1f}%")
    print("shared logic by the structures that it feeds (largest 12):")
    for members, cells_shared in sorted(shared.items(), key=lambda item: -item[1])[:12]:
        names = " + ".join(STRUCTURES[m][0] for m in members)
        print(f"  {cells_shared:>6}  {names}")
    check = sum(registers) + sum(alone) + sum(split) + unused
    if abs(check - total) > 0.5:
        fail(f"the rows sum to {check:.1f}, not {total}")
    if "--rows" in sys.argv:
        with open(sys.argv[sys.argv.index("--rows") + 1], "w") as out:
            out.write("structure,registers,logic_alone,logic_shared,total\n")
            for row in rows:
                out.write(f"{row[0]},{row[1]},{row[2]},{row[3]:.1f},{row[4]:.1f}\n")


if __name__ == "__main__":
    main()
