#!/usr/bin/env python3
# Bootes-AGU cycle model

import argparse
import bisect
import dataclasses
import random
import statistics
import sys

from agu_model import encode_entry, expand_stream, random_lists

SLICES = 4
EXPANDER_WIDTH = 4

# Edges from the element issue register (edge 0)
EDGE_FIFO_WRITE = 5
EDGE_SCALE_RETURN = 5
EDGE_SRAM_READ = 2
EDGE_SRAM_WRITE = 3


@dataclasses.dataclass
class Parameters:
    reorder_depth: int = 6
    beat_slots: int = 4
    window: int = 16
    entry_queue: int = 64
    scale_queue: int = 32
    tile_records: int = 4
    issue_tiles: int = 2
    beat_limit: int = 16
    expander_entries: int = 1
    lookahead_lead: int = 0
    slot_extra: int = 0
    station_slices: tuple = ()
    starve_limit: int = 8
    starve_counters: bool = True


class Record:
    __slots__ = ("tile", "count", "closed_edge", "returned", "exp_edge")

    def __init__(self, tile):
        self.tile = tile
        self.count = 0
        self.closed_edge = None
        self.returned = 0
        self.exp_edge = None


class Simulation:

    def __init__(self, parameters, entries, token_shift, writes=(), tile_ready=None,
                 trace=None):
        self.p = parameters
        self.blocks = expand_stream(entries, token_shift)
        self.entry_count = len(entries)
        self.entry_last = {}
        for block in self.blocks:
            self.entry_last[block.entry] = block.index
        self.beat_info = {}
        for block in self.blocks:
            info = self.beat_info.setdefault(block.beat, {"mask": 0, "end": False,
                                                          "last": False, "tile": block.tile,
                                                          "lanes": {}})
            info["mask"] |= 1 << block.lane
            info["end"] |= block.tile_last
            info["last"] |= block.list_last
            info["lanes"][block.lane] = block.index
        self.beat_total = len(self.beat_info)

        # pending NoC writes: (request edge, slice, bank), served in order
        self.writes = sorted(writes)
        self.write_next = 0
        self.tile_ready = tile_ready or (lambda edge: True)
        self.trace = trace

        # entry queue and expanders
        self.accepted = 0
        self.freed = 0
        self.lookahead_next = 0
        self.element_next = 0
        self.lookahead_window = []
        self.element_window = []
        self.records = [None] * parameters.tile_records
        self.beat_complete = {}

        # schedulers, slots and credits
        self.credits = [parameters.scale_queue] * SLICES
        self.fifo = [[] for _ in range(SLICES)]
        self.issued = [0] * SLICES
        self.drain_edges = [[] for _ in range(SLICES)]
        self.returns = {}
        self.claim = None
        self.sram_writes = set()
        self.write_ready = True
        self.starve = [0, 0]

        # head and beat buffer
        self.head = 0
        self.head_history = {}
        self.head_tile = 0
        self.fill_edge = {}
        self.sent_edge = {}

        # results
        self.first_token_edge = None
        self.last_beat_edge = None
        self.issue_edge = {}
        self.scale_edge = {}
        self.drain_edge = {}
        self.output = []
        self.stall = {}
        self.hold_pulses = 0
        self.writes_accepted = 0
        self.beat_sent_edges = []

    def head_at(self, edge):
        return self.head_history.get(edge, 0)

    def count_stall(self, key):
        self.stall[key] = self.stall.get(key, 0) + 1

    def taken(self, slice_index, edge):
        drained = bisect.bisect_right(self.drain_edges[slice_index], edge - self.p.slot_extra)
        return self.issued[slice_index] - drained

    def exponent_ready(self, tile, edge):
        record = self.records[tile % self.p.tile_records]
        if record is None or record.tile != tile:
            return False
        return record.exp_edge is not None and record.exp_edge <= edge - 1

    def oldest_unissued_tile(self):
        if self.element_window:
            return self.blocks[self.element_window[0]].tile
        if self.element_next < len(self.blocks):
            return self.blocks[self.element_next].tile
        return None

    def expand(self, start, limit, window, lookahead, edge):
        emitted = []
        entries = set()
        free = self.p.window - len(window)
        index = start
        while len(emitted) < EXPANDER_WIDTH and free > 0 and index < limit:
            block = self.blocks[index]
            if block.entry not in entries and len(entries) == self.p.expander_entries:
                break
            if lookahead:
                if block.entry >= self.accepted:
                    break
                starts_tile = index == 0 or self.blocks[index - 1].tile != block.tile
                if starts_tile:
                    if self.records[block.tile % self.p.tile_records] is not None:
                        self.count_stall("lookahead record")
                        break
                    if self.p.lookahead_lead:
                        oldest = self.oldest_unissued_tile()
                        if oldest is not None and block.tile > oldest + self.p.lookahead_lead:
                            self.count_stall("lookahead lead")
                            break
            else:
                if block.beat - self.head >= self.p.beat_limit:
                    self.count_stall("element beat limit")
                    break
            emitted.append(index)
            entries.add(block.entry)
            free -= 1
            index += 1
        return emitted

    def step(self, edge):
        p = self.p
        head_late = self.head_at(edge - 2)
        claim = self.claim

        # drain decisions (the slice and the top's mirror agree by construction)
        drains = {}
        for slice_index in range(SLICES):
            fifo = self.fifo[slice_index]
            if fifo:
                index, issue = fifo[0]
                block = self.blocks[index]
                if issue + EDGE_FIFO_WRITE <= edge - 1 and block.beat - head_late < p.beat_slots:
                    drains[slice_index] = index
        for slice_index, index in drains.items():
            self.drain_edges[slice_index].append(edge)

        # element scheduler
        element_issue = {}
        element_reason = {}
        for slice_index in range(SLICES):
            candidate = next((index for index in self.element_window
                              if self.blocks[index].slice == slice_index), None)
            if candidate is None:
                element_reason[slice_index] = "empty"
                continue
            block = self.blocks[candidate]
            relative = block.tile - self.head_tile
            assert relative >= 0
            taken = self.taken(slice_index, edge)
            if relative >= p.issue_tiles:
                reason = "tile"
            elif not self.exponent_ready(block.tile, edge):
                reason = "exponent"
            elif taken >= p.reorder_depth:
                reason = "slot"
            elif claim == (slice_index, block.bank):
                reason = "claim"
            else:
                reason = None
            if reason is None:
                element_issue[slice_index] = candidate
            else:
                element_reason[slice_index] = reason

        # scale lookahead scheduler
        scale_issue = {}
        scale_reason = {}
        for slice_index in range(SLICES):
            candidate = next((index for index in self.lookahead_window
                              if self.blocks[index].slice == slice_index), None)
            if candidate is None:
                scale_reason[slice_index] = "empty"
                continue
            block = self.blocks[candidate]
            if self.credits[slice_index] <= 0:
                scale_reason[slice_index] = "credit"
            elif claim == (slice_index, block.bank):
                scale_reason[slice_index] = "claim"
            else:
                scale_issue[slice_index] = candidate

        # head beat
        sent = None
        if self.head < self.beat_total:
            info = self.beat_info[self.head]
            complete = self.beat_complete.get(self.head, edge) <= edge - 1
            filled = all(self.fill_edge.get((self.head, lane), edge) <= edge - 1
                         for lane in info["lanes"])
            if complete and filled and self.tile_ready(edge):
                sent = self.head

        # exponent broadcast, oldest complete tile first
        broadcast = None
        for offset in range(self.p.tile_records):
            record = self.records[(self.head_tile + offset) % self.p.tile_records]
            if record is None or record.exp_edge is not None:
                continue
            if record.closed_edge is not None and record.closed_edge <= edge - 1 \
                    and record.returned == record.count:
                broadcast = record
                break

        # expanders
        lookahead_emit = self.expand(self.lookahead_next, len(self.blocks),
                                     self.lookahead_window, True, edge)
        element_emit = self.expand(self.element_next, self.lookahead_next,
                                   self.element_window, False, edge)

        # token entry and NoC write handshakes
        token_accepted = False
        if self.accepted < self.entry_count and self.accepted - self.freed < p.entry_queue:
            token_accepted = True
        write_accepted = None
        if self.write_next < len(self.writes) and self.writes[self.write_next][0] <= edge \
                and self.write_ready:
            write_accepted = self.writes[self.write_next][1:]

        # starvation counts of both schedulers
        hold = False
        for which, (window, issue, reasons) in enumerate(
                ((self.element_window, element_issue, element_reason),
                 (self.lookahead_window, scale_issue, scale_reason))):
            if not window:
                self.starve[which] = 0
                continue
            oldest = window[0]
            slice_index = self.blocks[oldest].slice
            if issue.get(slice_index) == oldest:
                self.starve[which] = 0
            elif reasons.get(slice_index) == "claim":
                self.starve[which] += 1
                if self.starve[which] >= p.starve_limit:
                    self.starve[which] = 0
                    hold = p.starve_counters

        # apply: slots, fills and credits
        for slice_index, index in drains.items():
            self.fifo[slice_index].pop(0)
            block = self.blocks[index]
            delay = 1 + int(slice_index in p.station_slices)
            fill = edge + delay
            assert block.beat - p.beat_slots < self.head, "lane overwritten"
            self.fill_edge[(block.beat, block.lane)] = fill
            self.drain_edge[index] = edge
        for slice_index, index in element_issue.items():
            self.element_window.remove(index)
            self.fifo[slice_index].append((index, edge))
            self.issued[slice_index] += 1
            self.credits[slice_index] += 1
            self.issue_edge[index] = edge
            assert len(self.fifo[slice_index]) <= p.reorder_depth
        for slice_index, index in scale_issue.items():
            self.lookahead_window.remove(index)
            self.credits[slice_index] -= 1
            self.returns.setdefault(edge + EDGE_SCALE_RETURN, []).append(index)
            self.scale_edge[index] = edge
        for slice_index in range(SLICES):
            reason = element_reason.get(slice_index)
            if reason:
                self.count_stall("element " + reason)
            reason = scale_reason.get(slice_index)
            if reason:
                self.count_stall("scale " + reason)

        # apply: no read meets a write at the SRAM
        for slice_index, index in list(element_issue.items()) + list(scale_issue.items()):
            block = self.blocks[index]
            sram = (edge + EDGE_SRAM_READ, slice_index, block.bank)
            assert sram not in self.sram_writes, "read meets a write"

        # apply: beat send
        if sent is not None:
            info = self.beat_info[sent]
            self.output.append((edge, sent))
            self.sent_edge[sent] = edge
            self.beat_sent_edges.append(edge)
            self.head += 1
            self.last_beat_edge = edge
            if info["end"]:
                self.records[info["tile"] % self.p.tile_records] = None
                self.head_tile += 1

        # apply: reducer
        if broadcast is not None:
            broadcast.exp_edge = edge
        for index in self.returns.pop(edge, []):
            block = self.blocks[index]
            record = self.records[block.tile % self.p.tile_records]
            assert record is not None and record.tile == block.tile, "scale return for a freed tile"
            record.returned += 1

        # apply: expanders
        for index in lookahead_emit:
            block = self.blocks[index]
            slot = block.tile % self.p.tile_records
            if self.records[slot] is None:
                self.records[slot] = Record(block.tile)
            record = self.records[slot]
            assert record.tile == block.tile, "tile record reused while in flight"
            record.count += 1
            if block.tile_last:
                record.closed_edge = edge
            self.lookahead_window.append(index)
        if lookahead_emit:
            self.lookahead_next = lookahead_emit[-1] + 1
        for index in element_emit:
            block = self.blocks[index]
            self.element_window.append(index)
            if block.beat_last:
                self.beat_complete[block.beat] = edge
            if self.entry_last[block.entry] == index:
                self.freed += 1
        if element_emit:
            self.element_next = element_emit[-1] + 1

        # apply: handshakes
        if token_accepted:
            self.accepted += 1
            if self.first_token_edge is None:
                self.first_token_edge = edge
        self.claim = None
        if write_accepted is not None:
            self.claim = write_accepted
            self.sram_writes.add((edge + EDGE_SRAM_WRITE,) + write_accepted)
            self.write_next += 1
            self.writes_accepted += 1
        self.write_ready = not hold
        self.hold_pulses += int(hold)
        self.head_history[edge] = self.head

        if self.trace:
            self.trace_line(edge, token_accepted, lookahead_emit, element_emit, scale_issue,
                            scale_reason, element_issue, element_reason, drains, sent,
                            broadcast, write_accepted, hold)

    def run(self, max_edges=200000):
        edge = 0
        while self.head < self.beat_total:
            edge += 1
            self.step(edge)
            if edge > max_edges:
                raise RuntimeError("no progress after %d edges (head beat %d of %d)"
                                   % (edge, self.head, self.beat_total))
        return self

    def blocks_per_cycle(self):
        return len(self.blocks) / (self.last_beat_edge - self.first_token_edge)

    def steady_rate(self):
        # blocks per cycle between the first and last quarter of the beats
        edges = self.beat_sent_edges
        low = len(edges) // 4
        high = 3 * len(edges) // 4
        blocks = sum(bin(self.beat_info[beat]["mask"]).count("1")
                     for beat in range(low + 1, high + 1))
        return blocks / (edges[high] - edges[low])

    def trace_line(self, edge, token_accepted, lookahead_emit, element_emit, scale_issue,
                   scale_reason, element_issue, element_reason, drains, sent, broadcast,
                   write_accepted, hold):
        def positions(indexes):
            return ",".join(str(self.blocks[index].position) for index in indexes) or "-"

        letters = {"empty": ".", "tile": "t", "exponent": "e", "slot": "s", "claim": "c",
                   "credit": "k"}

        def per_slice(issue, reason):
            fields = []
            for slice_index in range(SLICES):
                if slice_index in issue:
                    fields.append("%d" % self.blocks[issue[slice_index]].position)
                else:
                    fields.append(letters[reason.get(slice_index, "empty")])
            return " ".join("%4s" % field for field in fields)

        line = "%5d %s la[%-11s] sc[%s] el[%-11s] rd[%s] dr[%s] ex[%s] beat[%s] H%-3d wr[%s]%s" % (
            edge, "T" if token_accepted else ".", positions(lookahead_emit),
            per_slice(scale_issue, scale_reason), positions(element_emit),
            per_slice(element_issue, element_reason),
            " ".join("%4s" % (self.blocks[drains[s]].position if s in drains else ".")
                     for s in range(SLICES)),
            "t%d" % broadcast.tile if broadcast else "--",
            "%3d" % sent if sent is not None else "  -", self.head,
            "%d.%d" % write_accepted if write_accepted else "---", " hold" if hold else "")
        self.trace(line)


# Check beat order and the edge spacing of every block
def check_order(simulation):
    expected = sorted(simulation.beat_info)
    sent = [beat for _, beat in simulation.output]
    assert sent == expected, "beats out of order"
    for index, block in enumerate(simulation.blocks):
        issue = simulation.issue_edge[index]
        fill = simulation.fill_edge[(block.beat, block.lane)]
        assert simulation.scale_edge[index] + EDGE_SCALE_RETURN + 2 <= issue
        assert fill >= issue + EDGE_FIFO_WRITE + 2
        assert simulation.sent_edge[block.beat] > fill


# Workloads
def peak_entries():
    return [encode_entry(token, 0, 128, token == 31) for token in range(32)]


def whole_tile_entries():
    return [encode_entry(index // 4, (index % 4) * 32, 32, index == 127) for index in range(128)]


def sustained_workload(seed, minimum_blocks=4096, write_period=8):
    generator = random.Random(seed)
    entries = random_lists(generator, minimum_blocks, token_shift=7)
    blocks = expand_stream(entries, 7)
    used = {block.address for block in blocks}
    free = [address for address in range(4096) if address not in used]
    writes = []
    for request in range(1, 4 * len(blocks), write_period):
        address = generator.choice(free)
        writes.append((request, address & 3, (address >> 2) & 3))
    return entries, writes


def run_sustained(parameters, seed, **extra):
    entries, writes = sustained_workload(seed, **extra)
    simulation = Simulation(parameters, entries, 7, writes).run()
    check_order(simulation)
    return simulation


def run_peak(parameters, entries=None):
    simulation = Simulation(parameters, entries or peak_entries(), 7).run()
    check_order(simulation)
    return simulation


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print("  ".join(str(cell).rjust(width) for cell, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    sys.stdout.flush()


def replace(parameters, **changes):
    return dataclasses.replace(parameters, **changes)


def sustained_row(label, parameters, seeds):
    figures = [run_sustained(parameters, seed).blocks_per_cycle() for seed in seeds]
    return [label, "%.3f" % statistics.mean(figures), "%.3f" % min(figures),
            "%.3f" % max(figures)]


EIGHT_RECORDS = {"tile_records": 8, "issue_tiles": 3}


def confirm(seeds):
    specified = Parameters()
    eight_records = replace(specified, **EIGHT_RECORDS)
    configurations = (("specified", specified), ("8 records", eight_records))
    seeds = list(range(1, seeds + 1))

    rows = []
    for label, parameters in (("three tiles past the head (specified)", specified),
                              ("one tile past the element issue", replace(specified, lookahead_lead=1)),
                              ("two tiles past the element issue", replace(specified, lookahead_lead=2))):
        simulation = run_peak(parameters)
        rows.append([label, "%.3f" % simulation.steady_rate(),
                     "%.3f" % simulation.blocks_per_cycle(),
                     simulation.stall.get("element exponent", 0)])
    table("(a) Scale lookahead reach, contiguous whole tiles, 4,096 blocks",
          ["lookahead", "steady", "overall", "slice-cycles waiting for an exponent"], rows)

    rows = []
    for beats in (2, 3, 4):
        simulation = run_peak(replace(specified, beat_slots=beats))
        rows.append(["%d, 128-block entries" % beats, "%.3f" % simulation.steady_rate(),
                     "%.3f" % simulation.blocks_per_cycle()])
    simulation = run_peak(specified, whole_tile_entries())
    rows.append(["4, 32-block entries", "%.3f" % simulation.steady_rate(),
                 "%.3f" % simulation.blocks_per_cycle()])
    table("(b) Beat buffer depth, contiguous whole tiles", ["beats", "steady", "overall"], rows)

    rows = []
    for depth in (4, 5, 6, 7):
        for extra in (0, 1):
            simulation = run_peak(replace(specified, reorder_depth=depth, slot_extra=extra))
            rows.append([depth, 6 + extra, "%.3f" % simulation.steady_rate(),
                         "%.3f" % simulation.blocks_per_cycle()])
    table("(c) Slot loop, contiguous whole tiles",
          ["REORDER_DEPTH", "slot loop edges", "steady", "overall"], rows)

    rows = []
    for name, parameters in configurations:
        for depth in (4, 5, 6, 7):
            rows.append(sustained_row("%s, REORDER_DEPTH %d" % (name, depth),
                                      replace(parameters, reorder_depth=depth), seeds))
    for name, parameters in (("records 4, issue 3 tiles", replace(specified, issue_tiles=3)),
                             ("records 8, issue 2 tiles", replace(specified, tile_records=8)),
                             ("records 5, issue 3 tiles",
                              replace(specified, tile_records=5, issue_tiles=3)),
                             ("records 8, issue 4 tiles",
                              replace(specified, tile_records=8, issue_tiles=4))):
        rows.append(sustained_row(name + ", REORDER_DEPTH 6", parameters, seeds))
    table("(d) Sustained workload, %d seeds, blocks per cycle" % len(seeds),
          ["configuration", "mean", "min", "max"], rows)

    rows = []
    for name, parameters in configurations:
        for entries in (1, 2):
            rows.append(sustained_row("%s, expander spans %d entr%s" % (
                name, entries, "y" if entries == 1 else "ies"),
                replace(parameters, expander_entries=entries), seeds))
    table("(e) Expander across an entry boundary, REORDER_DEPTH 6, sustained workload",
          ["configuration", "mean", "min", "max"], rows)

    rows = []
    for name, parameters in configurations:
        for station, beats in (((), 4), ((0, 1), 4), ((0, 1), 5)):
            changed = replace(parameters, station_slices=station, beat_slots=beats)
            simulation = run_peak(changed)
            sustained = sustained_row("", changed, seeds)
            rows.append([name, "slices 0, 1" if station else "none", beats,
                         "%.3f" % simulation.steady_rate(), sustained[1], sustained[2]])
    table("(f) Station on the lower slices' return path, REORDER_DEPTH 6",
          ["configuration", "station", "beats", "peak steady", "sustained mean",
           "sustained min"], rows)

    table("(g) A NoC write to slice 0 bank 0 on every cycle (cycles from first token to last beat)",
          ["case", "no writes", "writes", "wr_hold pulses", "writes, no starvation counts"],
          starvation_rows(specified))

    rows = []
    for name, parameters in configurations:
        totals = {}
        for seed in seeds:
            simulation = run_sustained(parameters, seed)
            for key, value in simulation.stall.items():
                totals[key] = totals.get(key, 0) + value
            totals["write hold pulses"] = totals.get("write hold pulses", 0) + simulation.hold_pulses
        for key in sorted(totals):
            rows.append([name, key, "%.1f" % (totals[key] / len(seeds))])
    table("(h) Stalls per sustained run, REORDER_DEPTH 6 (slice-cycles unless stated)",
          ["configuration", "reason", "mean"], rows)


def trace_case(name, parameters):
    cases = {
        "short": ([encode_entry(0, 0, 5, False), encode_entry(3, 17, 6, True),
                   encode_entry(1, 2, 3, True)], [(4, 0, 0), (12, 1, 0)]),
        "tile": ([encode_entry(0, 0, 32, True)], []),
        "one-block-lists": ([encode_entry(0, 0x00, 1, True), encode_entry(0, 0x11, 1, True),
                             encode_entry(0, 0x22, 1, True)], []),
    }
    entries, writes = cases[name]
    simulation = Simulation(parameters, entries, 7, writes, trace=print)
    print("edge T la[positions] sc[slice 0..3] el[positions] rd[slice 0..3] "
          "dr[slice 0..3] ex beat H wr[slice.bank]")
    print("stall letters: t tile limit, e exponent, s slot, c write claim, k scale credit")
    simulation.run()
    check_order(simulation)
    print("blocks %d, beats %d, first token edge %d, last beat edge %d"
          % (len(simulation.blocks), simulation.beat_total, simulation.first_token_edge,
             simulation.last_beat_edge))


def starvation_cases():
    one_bank = [encode_entry(token, 0, 1, token == 31) for token in range(32)]
    two_banks = [encode_entry(4, 0, 1, False), encode_entry(0, 0, 1, True)]
    every_cycle = [(edge, 0, 0) for edge in range(1, 20000)]
    return (("32 one-block entries in slice 0 bank 0 (token_shift 4)", one_bank, 4),
            ("X in slice 0 bank 1, then Y in bank 0 (token_shift 0)", two_banks, 0)), every_cycle


def starvation_rows(parameters):
    cases, every_cycle = starvation_cases()
    rows = []
    for label, entries, shift in cases:
        quiet = Simulation(parameters, entries, shift).run()
        cycles = {}
        for name, changed in (("counts", parameters),
                              ("no counts", replace(parameters, starve_counters=False))):
            try:
                simulation = Simulation(changed, entries, shift, every_cycle).run(max_edges=5000)
                cycles[name] = "%d" % (simulation.last_beat_edge - simulation.first_token_edge)
                cycles[name + " holds"] = simulation.hold_pulses
            except RuntimeError:
                cycles[name] = "no end in 5,000"
                cycles[name + " holds"] = "-"
        rows.append([label, quiet.last_beat_edge - quiet.first_token_edge, cycles["counts"],
                     cycles["counts holds"], cycles["no counts"]])
    return rows


def parameters_from(arguments):
    parameters = Parameters(reorder_depth=arguments.depth, beat_slots=arguments.beats,
                            tile_records=arguments.records, issue_tiles=arguments.issue_tiles,
                            expander_entries=arguments.expander_entries)
    if arguments.station:
        parameters = replace(parameters, station_slices=(0, 1))
    return parameters


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--depth", type=int, default=6, help="REORDER_DEPTH")
    common.add_argument("--beats", type=int, default=4, help="beat buffer slots")
    common.add_argument("--records", type=int, default=4, help="tile records")
    common.add_argument("--issue-tiles", type=int, default=2, help="element issue limit in tiles")
    common.add_argument("--expander-entries", type=int, default=1)
    common.add_argument("--station", action="store_true", help="station on slices 0 and 1")

    parser = argparse.ArgumentParser(prog="agu_cycle.py")
    commands = parser.add_subparsers(dest="command", required=True)
    confirm_command = commands.add_parser("confirm")
    confirm_command.add_argument("--seeds", type=int, default=6)
    trace_command = commands.add_parser("trace", parents=[common])
    trace_command.add_argument("case", nargs="?", default="short",
                               choices=["short", "tile", "one-block-lists"])
    sustained_command = commands.add_parser("sustained", parents=[common])
    sustained_command.add_argument("--seed", type=int, default=1)
    peak_command = commands.add_parser("peak", parents=[common])
    arguments = parser.parse_args()

    if arguments.command == "confirm":
        confirm(arguments.seeds)
    elif arguments.command == "trace":
        trace_case(arguments.case, parameters_from(arguments))
    elif arguments.command == "peak":
        simulation = run_peak(parameters_from(arguments))
        print("blocks %d steady %.3f overall %.3f blocks per cycle"
              % (len(simulation.blocks), simulation.steady_rate(), simulation.blocks_per_cycle()))
    else:
        simulation = run_sustained(parameters_from(arguments), arguments.seed)
        print("blocks %d cycles %d sustained %.3f blocks per cycle"
              % (len(simulation.blocks), simulation.last_beat_edge - simulation.first_token_edge,
                 simulation.blocks_per_cycle()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
