#!/usr/bin/env python3

import os
import random
import shutil
import sys

CASE_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(CASE_DIR, "..", "..", "model"))

import puc_model as model  # noqa: E402
from puc_model import cluster_flit, cluster_header, deposit_flit, deposit_header  # noqa: E402

PHI_VALUES = range(12, 17)
GROUPS = model.GROUPS
RINGS = model.RINGS

# bench limits, kept equal to the array sizes in tb/puc_tb.sv
MAX_DEPOSIT_FLITS = 8192
MAX_CLUSTER_FLITS = 8192
MAX_OUTPUT_FLITS = 8192
MAX_SCRIPT_LINES = 1024
MAX_GAP = 255

# an ingest queue holds four flits, so at most one header per stream may be left
# waiting at the end of a phase
MAX_BLOCKED_FLITS = 1

OP_WRITE = 1
OP_READ = 2


def bunch_id(base, event):
    return (base + model.EVENT_SPACING * event) & model.ID_MASK


# one stretch of traffic between core resets
class Phase:

    def __init__(self, interrupted=False):
        self.deposits = [[] for _ in range(GROUPS)]
        self.clusters = []
        self.interrupted = interrupted

    def deposit(self, group, flit, gap=0):
        self.deposits[group].append((gap, flit))

    def cluster(self, flit, gap=0):
        self.clusters.append((gap, flit))


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.setup = []
        self.phases = []
        # register scripts run after a phase, keyed by phase index
        self.scripts = {}
        # addresses whose value the bench leaves unknown, left out of checks
        self.volatile = set()
        self.table_reload_before = set()

    def random_tables(self, low_reciprocal=0x0800, high_reciprocal=0xFFFF, high_area=1023):
        for ring in range(RINGS):
            self.setup.append((OP_WRITE, model.RECIPROCAL_BASE + ring,
                               self.rng.randint(low_reciprocal, high_reciprocal)))
        for code in range(model.FOOTPRINT_CODES):
            self.setup.append((OP_WRITE, model.AREA_BASE + code, self.rng.randint(1, high_area)))

    def set_table(self, address, value):
        for index, (op, setup_address, _) in enumerate(self.setup):
            if op == OP_WRITE and setup_address == address:
                self.setup[index] = (op, address, value)
                return
        self.setup.append((OP_WRITE, address, value))


# event builders

def random_energy(rng, low=0, high=4095):
    return rng.randint(low, high)


# every bin of the rings once, or count deposits on them, in random order
def filled_event(rng, rings, low=0, high=4095, count=None, phi_limit=16):
    bins = [(ring, phi) for ring in rings for phi in range(phi_limit)]
    if count is not None:
        bins = [rng.choice(bins) for _ in range(count)]
    rng.shuffle(bins)
    return [deposit_flit(ring, phi, random_energy(rng, low, high)) for ring, phi in bins]


# most clusters sit on the rings that hold deposits, so their densities are not zero
def random_clusters(rng, count, code_limit=64, rings=None):
    clusters = []
    for _ in range(count):
        if rings and rng.random() < 0.85:
            ring = rng.choice(rings)
        else:
            ring = rng.randrange(RINGS)
        clusters.append(cluster_flit(
            rng.randrange(GROUPS), ring, rng.randrange(code_limit),
            rng.randrange(65536), rng.getrandbits(34)))
    return clusters


def add_event(phase, headers, deposits, clusters, cluster_id, header_gaps=(0, 0, 0, 0),
              cluster_gap=0, deposit_gap=0, cluster_flit_gap=0):
    for group in range(GROUPS):
        if headers[group] is not None:
            phase.deposit(group, deposit_header(headers[group]), header_gaps[group])
        for flit in deposits[group]:
            phase.deposit(group, flit, deposit_gap)
    if cluster_id is not None:
        phase.cluster(cluster_header(cluster_id), cluster_gap)
        for flit in clusters:
            phase.cluster(flit, cluster_flit_gap)


def trailing_headers(phase, deposit_ids, cluster_id, gap=0):
    for group in range(GROUPS):
        if deposit_ids[group] is not None:
            phase.deposit(group, deposit_header(deposit_ids[group]), gap)
    if cluster_id is not None:
        phase.cluster(cluster_header(cluster_id), gap)


# runs

def run_single_bin():
    run = Run("single_bin", 101)
    run.random_tables(0x0800, 0x2000, 64)
    phase = Phase()
    rng = run.rng
    base = 7
    hammer = [(3, 5), (3, 5), (17, 0), (30, 11)]
    for event in range(4):
        deposits = []
        clusters = []
        for group in range(GROUPS):
            ring, phi = hammer[group] if event % 2 == 0 else (rng.randrange(RINGS), rng.randrange(12))
            flits = []
            # a background of low and full bins puts the hammered bin in the middle
            for other in range(16):
                if other == phi:
                    continue
                value = 20 if other < 8 else 65535
                flits.append(deposit_flit(ring, other, value))
            if event == 1:
                energies = [65535] * 384
            elif event == 2:
                energies = [rng.randint(64, 170) for _ in range(384)]
            else:
                energies = [rng.randint(150, 400) for _ in range(384)]
            flits += [deposit_flit(ring, phi, energy) for energy in energies]
            deposits.append(flits)
            for _ in range(24):
                clusters.append(cluster_flit(group, ring, rng.randrange(64), rng.randrange(65536),
                                             rng.getrandbits(34)))
        clusters += random_clusters(rng, 16)
        ids = [bunch_id(base, event)] * GROUPS
        add_event(phase, ids, deposits, clusters, ids[0])
    trailing_headers(phase, [bunch_id(base, 4)] * GROUPS, bunch_id(base, 4))
    run.phases.append(phase)
    return run


def run_alternating():
    run = Run("alternating", 102)
    run.random_tables(0x0800, 0x2000, 64)
    phase = Phase()
    rng = run.rng
    base = 300
    for event in range(4):
        deposits = []
        clusters = []
        for group in range(GROUPS):
            ring = rng.randrange(RINGS)
            if (event + group) % 2 == 0:
                # two lanes of one word
                targets = [(ring, 0), (ring, 1)]
            else:
                # two words, two apart in the pipe when alternating
                other_ring = (ring + 1 + rng.randrange(RINGS - 1)) % RINGS
                targets = [(ring, 2), (other_ring, 5)]
            flits = []
            for target_ring in sorted({target[0] for target in targets}):
                for phi in range(16):
                    if (target_ring, phi) in targets:
                        continue
                    flits.append(deposit_flit(target_ring, phi, 30 if phi % 2 else 65535))
            for index in range(384):
                target_ring, phi = targets[index % 2]
                energy = 65535 if event == 3 and index % 2 else rng.randint(60, 160)
                flits.append(deposit_flit(target_ring, phi, energy))
            deposits.append(flits)
            for _ in range(20):
                target_ring = rng.choice(targets)[0]
                clusters.append(cluster_flit(group, target_ring, rng.randrange(64),
                                             rng.randrange(65536), rng.getrandbits(34)))
        ids = [bunch_id(base, event)] * GROUPS
        add_event(phase, ids, deposits, clusters, ids[0])
    trailing_headers(phase, [bunch_id(base, 4)] * GROUPS, bunch_id(base, 4))
    run.phases.append(phase)
    return run


def run_workload():
    run = Run("workload", 103)
    run.random_tables(0x1000, 0xFFFF)
    phase = Phase()
    rng = run.rng
    base = 1000
    events = 9
    event_cycles = 506
    for event in range(events):
        deposits = []
        for group in range(GROUPS):
            rings = rng.sample(range(RINGS), 24)
            deposits.append(filled_event(rng, rings, 0, 3000))
        clusters = random_clusters(rng, 256, rings=rings)
        ids = [bunch_id(base, event)] * GROUPS
        # each header comes one event period after the previous one
        gap = 0 if event == 0 else event_cycles - 385
        add_event(phase, ids, deposits, clusters, ids[0], header_gaps=(gap,) * GROUPS,
                  cluster_gap=0 if event == 0 else event_cycles - 257)
    trailing_headers(phase, [bunch_id(base, events)] * GROUPS, bunch_id(base, events),
                     gap=event_cycles - 385)
    phase.clusters[-1] = (event_cycles - 257, phase.clusters[-1][1])
    run.phases.append(phase)
    return run


FULL_RANGE_RINGS = (13, 14, 15)


def full_range_tables(run):
    for ring, reciprocal in zip(FULL_RANGE_RINGS, (0x0FFF, 0x0A00, 0x0400)):
        run.set_table(model.RECIPROCAL_BASE + ring, reciprocal)
    for code in range(1, 6):
        run.set_table(model.AREA_BASE + code, 2 * code)


def directed_phase(rng, base, first_event=0):
    phase = Phase()
    event_id = lambda event: bunch_id(base, first_event + event)

    # data before the first header is dropped and counted
    for group in range(GROUPS):
        for index in range(group + 1):
            phase.deposit(group, deposit_flit(index, 1, 999))
    for index in range(3):
        phase.cluster(cluster_flit(0, 0, 0, 1234 + index))

    # event 0: ordinary
    deposits = [filled_event(rng, range(0, 32, 3), 0, 3000) for _ in range(GROUPS)]
    add_event(phase, [event_id(0)] * GROUPS, deposits, random_clusters(rng, 40), event_id(0))

    # event 1: R1, last deposit of stream 0 to word 0 with the header right behind,
    # the other streams late with their headers
    deposits = []
    for group in range(GROUPS):
        flits = filled_event(rng, [4, 9], 0, 2000)
        if group == 0:
            flits += [deposit_flit(0, phi, 1000) for phi in range(1, 8)]
            flits += [deposit_flit(0, phi, 10) for phi in range(8, 16)]
            flits.append(deposit_flit(0, 0, 500))
        deposits.append(flits)
    clusters = [cluster_flit(0, 0, code, 20000 + code, code) for code in range(0, 64, 4)]
    clusters += random_clusters(rng, 8)
    add_event(phase, [event_id(1)] * GROUPS, deposits, clusters, event_id(1))

    # event 2: its late headers close event 1, and it ends on stream 0 with word {ring 0, phi 4..7}, all lanes 100 (R2 first half)
    deposits = []
    for group in range(GROUPS):
        flits = filled_event(rng, [2, 20], 0, 2000)
        if group == 0:
            flits += [deposit_flit(0, phi, 100) for phi in range(4, 8)]
        deposits.append(flits)
    clusters = [cluster_flit(0, 0, code, 30000 + code) for code in range(1, 64, 6)]
    add_event(phase, [event_id(2)] * GROUPS, deposits, clusters, event_id(2),
              header_gaps=(0, 5, 9, 14))

    # event 3: R2, starts on stream 0 with the same word, right behind the header
    deposits = []
    for group in range(GROUPS):
        if group == 0:
            flits = [deposit_flit(0, 4, 50)]
            flits += [deposit_flit(0, phi, 100) for phi in range(0, 4)]
            flits += [deposit_flit(0, phi, 30) for phi in range(8, 16)]
        else:
            flits = filled_event(rng, [0, 1], 0, 2000)
        deposits.append(flits)
    clusters = [cluster_flit(0, 0, code, 962 + code) for code in range(0, 64, 5)]
    clusters += random_clusters(rng, 6)
    add_event(phase, [event_id(3)] * GROUPS, deposits, clusters, event_id(3))

    # event 4: R11, maximum area and density, and bins past PHI_COLUMNS
    deposits = []
    for group in range(GROUPS):
        flits = [deposit_flit(5, phi, 5000) for phi in range(16)]
        flits += [deposit_flit(6, phi, 65535) for phi in range(16)]
        flits += [deposit_flit(7, phi, 700 + 10 * phi) for phi in range(12, 16)]
        flits += [deposit_flit(8, phi, 9000 - 500 * phi) for phi in range(16)]
        deposits.append(flits)
    clusters = []
    for group in range(GROUPS):
        for code, energy in ((63, 65535), (63, 0), (62, 65530), (62, 65531), (62, 65535),
                             (61, 65535), (61, 65287), (60, 1)):
            clusters.append(cluster_flit(group, 5, code, energy, 0x3FFFFFFFF))
            clusters.append(cluster_flit(group, 6, code, energy))
        clusters.append(cluster_flit(group, 7, 63, 40000))
        clusters.append(cluster_flit(group, 8, 63, 40000))
    add_event(phase, [event_id(4)] * GROUPS, deposits, clusters, event_id(4))

    # event 5: no clusters
    deposits = [filled_event(rng, [11, 12], 0, 3000) for _ in range(GROUPS)]
    add_event(phase, [event_id(5)] * GROUPS, deposits, [], event_id(5))

    # event 6: 300 clusters, the last 44 dropped
    deposits = [filled_event(rng, range(0, 32, 2), 0, 3000) for _ in range(GROUPS)]
    add_event(phase, [event_id(6)] * GROUPS, deposits, random_clusters(rng, 300), event_id(6))

    # event 7: R1 again, with the other headers already waiting
    deposits = []
    for group in range(GROUPS):
        if group == 0:
            flits = filled_event(rng, [0], 0, 2000)
            flits.append(deposit_flit(0, 0, 65535))
        else:
            flits = filled_event(rng, [0], 0, 2000, 6)
        deposits.append(flits)
    clusters = [cluster_flit(0, 0, code, 50000) for code in range(0, 64, 7)]
    add_event(phase, [event_id(7)] * GROUPS, deposits, clusters, event_id(7))

    # event 8: one deposit a bin over the full energy range, back to back, so that every
    # energy bit moves a bin across the median; the low reciprocals of these rings keep
    # the densities below saturation, and the density readback shows them
    deposits = [filled_event(rng, FULL_RANGE_RINGS, 0, 65535) for _ in range(GROUPS)]
    clusters = [cluster_flit(group, ring, rng.randrange(1, 6), rng.randrange(65536))
                for group in range(GROUPS) for ring in FULL_RANGE_RINGS for _ in range(2)]
    add_event(phase, [event_id(8)] * GROUPS, deposits, clusters, event_id(8))

    trailing_headers(phase, [event_id(9)] * GROUPS, event_id(9))
    return phase


def run_directed():
    run = Run("directed", 104)
    run.random_tables(0x1000, 0x6000)
    run.set_table(model.RECIPROCAL_BASE + 0, 0x8000)
    run.set_table(model.RECIPROCAL_BASE + 5, 0xFFFF)
    run.set_table(model.RECIPROCAL_BASE + 6, 0xFFFF)
    run.set_table(model.AREA_BASE + 63, 1023)
    run.set_table(model.AREA_BASE + 62, 256)
    run.set_table(model.AREA_BASE + 61, 257)
    run.set_table(model.AREA_BASE + 60, 1)
    full_range_tables(run)
    run.phases.append(directed_phase(run.rng, 40))
    return run


# a stream or the cluster stream shorter than the others leaves its last events out
def realign_events(rng, phase, deposit_ids, cluster_ids):
    count = max(len(ids) for ids in deposit_ids + [cluster_ids])
    for event in range(count):
        rings = rng.sample(range(RINGS), 4)
        deposits = [filled_event(rng, rings, 0, 3000)
                    if event < len(deposit_ids[group]) else [] for group in range(GROUPS)]
        headers = [deposit_ids[group][event] if event < len(deposit_ids[group]) else None
                   for group in range(GROUPS)]
        cluster_id = cluster_ids[event] if event < len(cluster_ids) else None
        add_event(phase, headers, deposits, random_clusters(rng, rng.randint(3, 30), rings=rings),
                  cluster_id)
    return phase


def run_realign():
    run = Run("realign", 105)
    run.random_tables(0x1000, 0x8000)
    rng = run.rng
    ident = lambda event: bunch_id(100, event)

    # phase 0: a corrupted ID on stream 2, an ID four events ahead on stream 1, then
    # the reset falls between the deposit header of event 5 and its cluster header
    phase = Phase()
    deposit_ids = [[ident(event) for event in range(1, 6)] for _ in range(GROUPS)]
    deposit_ids[2][0] = 1142
    deposit_ids[1][2] = ident(3 + 4)
    realign_events(rng, phase, deposit_ids, [ident(event) for event in range(1, 5)])
    run.phases.append(phase)

    # phase 1: clusters resume at event 5 and deposits at event 6, then stream 0 ends
    # one header ahead of the others
    phase = Phase()
    deposit_ids = [[ident(event) for event in range(6, 10)] for group in range(GROUPS)]
    realign_events(rng, phase, deposit_ids, [ident(event) for event in range(5, 10)])
    phase.deposit(0, deposit_header(ident(10)))
    run.phases.append(phase)

    # phase 2: streams 0 and 2 resume at event 11, stream 1 at 10 and stream 3 at 8,
    # and the cluster stream ends one header ahead of the deposits
    phase = Phase()
    deposit_ids = [[ident(event) for event in range(start, 15)] for start in (11, 10, 11, 8)]
    events = max(len(ids) for ids in deposit_ids)
    for event in range(events):
        deposits = []
        headers = []
        for group in range(GROUPS):
            # align the streams on their last event
            offset = events - len(deposit_ids[group])
            if event < offset:
                headers.append(None)
                deposits.append([])
            else:
                headers.append(deposit_ids[group][event - offset])
                deposits.append(filled_event(rng, rng.sample(range(RINGS), 4), 0, 3000,
                                             phi_limit=12))
        add_event(phase, headers, deposits, [], None)
    for event in range(10, 16):
        phase.cluster(cluster_header(ident(event)))
        for flit in random_clusters(rng, rng.randint(2, 25)):
            phase.cluster(flit)
    run.phases.append(phase)

    # phase 3: IDs wrap through zero, deposits resume one event behind the clusters,
    # then a constant offset of one on the cluster IDs and on stream 3
    phase = Phase()
    wrapped = lambda event: bunch_id(4000, event - 15)
    deposit_ids = [[wrapped(event) for event in range(15, 25)] for _ in range(GROUPS)]
    for event in range(20, 25):
        deposit_ids[3][event - 15] = (wrapped(event) + 1) & model.ID_MASK
    cluster_ids = [wrapped(event) for event in range(16, 25)]
    for event in range(18, 25):
        cluster_ids[event - 16] = (wrapped(event) + 1) & model.ID_MASK
    deposits_only = [ids[:1] for ids in deposit_ids]
    realign_events(rng, phase, deposits_only, [])
    rest = [ids[1:] for ids in deposit_ids]
    realign_events(rng, phase, rest, cluster_ids)
    run.phases.append(phase)

    # phase 4: each stream behind exactly one other stream in turn, with a stale event
    # ahead of its header, while the two remaining streams are offset by one and two
    phase = Phase()
    paired = lambda event: bunch_id(600, event)
    pairs = [(late, ahead) for late in range(GROUPS) for ahead in range(GROUPS) if late != ahead]
    for event, (late, ahead) in enumerate(pairs):
        rings = rng.sample(range(RINGS), 4)
        offset = 1
        for group in range(GROUPS):
            if group == late:
                phase.deposit(group, deposit_header(paired(event - 1)))
                for flit in filled_event(rng, rings, 0, 3000, 24, phi_limit=12):
                    phase.deposit(group, flit)
                header = paired(event)
            elif group == ahead:
                header = paired(event)
            else:
                header = (paired(event) + offset) & model.ID_MASK
                offset += 1
            phase.deposit(group, deposit_header(header))
            for flit in filled_event(rng, rings, 0, 3000):
                phase.deposit(group, flit)
        phase.cluster(cluster_header(paired(event)))
        for flit in random_clusters(rng, 12, rings=rings):
            phase.cluster(flit)
    trailing_headers(phase, [paired(len(pairs))] * GROUPS, paired(len(pairs)))
    run.phases.append(phase)
    return run


# the bunch counter runs from 0 to 3563 and wraps once an orbit, so 3546 is one event
# behind 0
ORBIT = 3564


def orbit_id(bunch):
    return bunch % ORBIT


def orbit_events(rng, phase, deposit_ids, cluster_ids):
    for group in range(GROUPS):
        for bunch in deposit_ids[group]:
            phase.deposit(group, deposit_header(orbit_id(bunch)))
            for flit in filled_event(rng, rng.sample(range(RINGS), 4), 0, 3000, 40, phi_limit=12):
                phase.deposit(group, flit)
    for bunch in cluster_ids:
        phase.cluster(cluster_header(orbit_id(bunch)))
        for flit in random_clusters(rng, rng.randint(3, 30)):
            phase.cluster(flit)


def run_orbit():
    run = Run("orbit", 112)
    run.random_tables(0x1000, 0x8000)
    rng = run.rng
    events = [3492 + 18 * event for event in range(9)]

    # phase 0: up to the orbit wrap, then the reset falls between the deposit header
    # 3546 and its cluster header
    phase = Phase()
    orbit_events(rng, phase, [events[0:4]] * GROUPS, events[0:3])
    run.phases.append(phase)

    # phase 1: clusters resume at 3546 and deposits at 0, so cluster event 3546 is one
    # event behind; stream 2 first sends a stale event 3546 and stream 3 the stale
    # events 3510 to 3546, all behind 0 across the wrap
    phase = Phase()
    deposit_ids = [events[4:8]] * GROUPS
    deposit_ids[2] = events[3:8]
    deposit_ids[3] = events[1:8]
    orbit_events(rng, phase, deposit_ids, events[3:8])
    run.phases.append(phase)

    # phase 2: the cluster stream skips event 3546, so density event 3546 is one event
    # behind cluster event 0
    phase = Phase()
    orbit_events(rng, phase, [events[1:8]] * GROUPS, events[1:3] + events[4:8])
    run.phases.append(phase)
    return run


def traffic_phase(rng, base, events, interrupted=False, deposit_count=200, cluster_count=120):
    phase = Phase(interrupted)
    for event in range(events):
        rings = rng.sample(range(RINGS), 8)
        deposits = [filled_event(rng, rings, 0, 3000, deposit_count) for _ in range(GROUPS)]
        ids = [bunch_id(base, event)] * GROUPS
        add_event(phase, ids, deposits, random_clusters(rng, cluster_count, rings=rings), ids[0])
    trailing_headers(phase, [bunch_id(base, events)] * GROUPS, bunch_id(base, events))
    return phase


def run_reset_core():
    run = Run("reset_core", 106)
    run.random_tables()
    rng = run.rng
    run.phases.append(traffic_phase(rng, 10, 5, interrupted=True))
    run.phases.append(traffic_phase(rng, 500, 5, interrupted=True))
    run.phases.append(traffic_phase(rng, 900, 4))
    return run


def run_reset_cfg():
    run = Run("reset_cfg", 107)
    run.random_tables()
    rng = run.rng
    # ring 31 holds no deposits and code 63 no cluster, so the table writes that a
    # configuration reset may cut short cannot change any output
    phase = Phase()
    for event in range(6):
        rings = rng.sample(range(31), 8)
        deposits = [filled_event(rng, rings, 0, 3000, 200) for _ in range(GROUPS)]
        ids = [bunch_id(2000, event)] * GROUPS
        add_event(phase, ids, deposits, random_clusters(rng, 100, code_limit=63, rings=rings),
                  ids[0])
    trailing_headers(phase, [bunch_id(2000, 6)] * GROUPS, bunch_id(2000, 6))
    run.phases.append(phase)
    run.volatile = {model.RECIPROCAL_BASE + 31, model.AREA_BASE + 63}
    return run


def run_reset_min():
    run = Run("reset_min", 108)
    run.random_tables()
    rng = run.rng
    run.phases.append(traffic_phase(rng, 3000, 3, interrupted=True))
    run.phases.append(traffic_phase(rng, 3500, 3, interrupted=True))
    run.phases.append(traffic_phase(rng, 4050, 3))
    # the sweeps in between write the tables, so they are loaded again
    run.table_reload_before = {2}
    return run


def run_registers():
    run = Run("registers", 109)
    run.random_tables()
    full_range_tables(run)
    rng = run.rng
    phase = directed_phase(rng, 3900)
    run.phases.append(phase)

    script = []
    for ring in range(RINGS):
        script.append((OP_WRITE, model.RECIPROCAL_BASE + ring, rng.getrandbits(32) | 0x1000))
    for code in range(model.FOOTPRINT_CODES):
        script.append((OP_WRITE, model.AREA_BASE + code, rng.getrandbits(32)))
    # read-only and unused addresses ignore writes and read zero
    for address in (0x0020, 0x003F, 0x0080, 0x00C5, 0x00FF, 0x0100, 0x0101, 0x010F, 0x0110,
                    0x0113, 0x0116, 0x0117, 0x011B, 0x011F, 0x0123, 0x0124, 0x0140, 0x0200,
                    0x1000, 0x1005, 0x1045, 0x8000, 0x8100, 0xFFFF):
        script.append((OP_WRITE, address, rng.getrandbits(32)))
    script.append(("check", None, None))
    run.scripts[0] = script
    run.phases.append(traffic_phase(rng, 3300, 3))
    return run


def run_random():
    run = Run("random", 110)
    run.random_tables()
    rng = run.rng
    phase = Phase()
    base = rng.randrange(4096)
    events = 9
    for event in range(events):
        ids = [bunch_id(base, event)] * GROUPS
        cluster_id = ids[0]
        # corrupted IDs differ in one bit, so they are never a whole number of events apart
        if rng.random() < 0.15:
            ids[rng.randrange(GROUPS)] ^= 1 << rng.randrange(12)
        if rng.random() < 0.15:
            cluster_id ^= 1 << rng.randrange(12)
        gaps = [rng.choice((0, 0, 0, 1, 3, 20)) for _ in range(GROUPS)]
        # a stale event on one stream is dropped at the barrier
        if event > 0 and rng.random() < 0.2:
            group = rng.randrange(GROUPS)
            phase.deposit(group, deposit_header(bunch_id(base, event - 1)))
            for flit in filled_event(rng, range(RINGS), 0, 3000, rng.randint(0, 40), phi_limit=12):
                phase.deposit(group, flit, rng.choice((0, 0, 1)))
        # a stale cluster event is dropped at the pairing, and a missing one releases
        # its density event
        skip_cluster_event = event > 0 and rng.random() < 0.12
        if event > 0 and rng.random() < 0.15:
            phase.cluster(cluster_header(bunch_id(base, event - 1)))
            for flit in random_clusters(rng, rng.randint(0, 20)):
                phase.cluster(flit)
        rings = rng.sample(range(RINGS), rng.randint(4, 16))
        deposits = [filled_event(rng, rings, 0, 4000, rng.randint(0, 384))
                    for _ in range(GROUPS)]
        clusters = random_clusters(rng, rng.choice((0, rng.randint(1, 256), rng.randint(1, 256),
                                                    rng.randint(250, 290))), rings=rings)
        add_event(phase, ids, deposits, [], None, header_gaps=gaps,
                  deposit_gap=0)
        if skip_cluster_event:
            continue
        phase.cluster(cluster_header(cluster_id), rng.choice((0, 0, 2, 30)))
        for flit in clusters:
            phase.cluster(flit, rng.choice((0, 0, 0, 0, 1, 2)))
    trailing_headers(phase, [bunch_id(base, events)] * GROUPS, bunch_id(base, events))
    run.phases.append(phase)
    return run


# ring 9 holds 25 in every bin and its reciprocal is one quarter, so its density is 25
# (6.25), and area code 40 is 256 (16.0); energy 100 there is corrected to exactly zero
ZERO_RING = 9
ZERO_CODE = 40
ZERO_ENERGY = 100


def zero_ring_deposits():
    return [deposit_flit(ZERO_RING, phi, 25) for phi in range(16)]


def zero_cluster(rng, kind):
    group = rng.randrange(GROUPS)
    if kind == "exact":
        return cluster_flit(group, ZERO_RING, ZERO_CODE, ZERO_ENERGY, rng.getrandbits(34))
    if kind == "clamped":
        return cluster_flit(group, ZERO_RING, ZERO_CODE, rng.randrange(ZERO_ENERGY),
                            rng.getrandbits(34))
    return cluster_flit(group, rng.randrange(RINGS), rng.randrange(64), 0, rng.getrandbits(34))


def zero_clusters(rng, count):
    return [zero_cluster(rng, rng.choice(("exact", "clamped", "empty"))) for _ in range(count)]


def zero_deposits(rng, rings):
    return [filled_event(rng, rings, 0, 3000) + zero_ring_deposits() for _ in range(GROUPS)]


def zero_event(phase, ident, deposits, clusters, cluster_gap=0):
    add_event(phase, [ident] * GROUPS, deposits, clusters, ident, cluster_gap=cluster_gap)


def run_zero():
    run = Run("zero", 111)
    run.random_tables()
    run.set_table(model.RECIPROCAL_BASE + ZERO_RING, 0x4000)
    run.set_table(model.AREA_BASE + ZERO_CODE, 256)
    rng = run.rng
    rings = [2, 17, 26]

    # phase 0: event 2 has bunch ID 0
    phase = Phase()
    ident = lambda event: bunch_id(4096 - 2 * model.EVENT_SPACING, event)

    # event 0: a zero cluster first, the exact subtrahend beside its neighbours, a
    # corrected energy of each single bit, and a zero cluster whose other fields are all ones
    clusters = [zero_cluster(rng, "exact")]
    clusters += random_clusters(rng, 10, rings=rings)
    for energy in (ZERO_ENERGY - 1, ZERO_ENERGY, ZERO_ENERGY + 1):
        clusters.append(cluster_flit(1, ZERO_RING, ZERO_CODE, energy, rng.getrandbits(34)))
    for bit in range(16):
        clusters.append(cluster_flit(bit % GROUPS, ZERO_RING, ZERO_CODE, ZERO_ENERGY + (1 << bit),
                                     rng.getrandbits(34)))
        clusters.append(zero_cluster(rng, "exact"))
    clusters.append(cluster_flit(3, ZERO_RING, ZERO_CODE, ZERO_ENERGY, 0x3FFFFFFFF))
    clusters += random_clusters(rng, 10, rings=rings)
    zero_event(phase, ident(0), zero_deposits(rng, rings), clusters)

    # event 1: every cluster corrects to zero, so its header goes alone, and the next
    # cluster header follows the last one back to back
    clusters = [zero_cluster(rng, kind) for kind in ("exact", "clamped", "empty") for _ in range(4)]
    rng.shuffle(clusters)
    zero_event(phase, ident(1), zero_deposits(rng, rings), clusters)

    # event 2: bunch ID 0 and no flags, so the header's low 16 bits are zero too
    clusters = zero_clusters(rng, 3) + random_clusters(rng, 6, rings=rings) + zero_clusters(rng, 3)
    zero_event(phase, ident(2), zero_deposits(rng, rings), clusters)

    # event 3: clusters sent, then a zero cluster last with the next header back to back
    clusters = random_clusters(rng, 12, rings=rings) + [zero_cluster(rng, "exact")]
    zero_event(phase, ident(3), zero_deposits(rng, rings), clusters)

    # event 4: 300 clusters with every other one zero, so the overflow count still
    # takes the 44 past the buffer
    clusters = []
    for index in range(300):
        if index % 2:
            clusters.append(zero_cluster(rng, rng.choice(("exact", "clamped", "empty"))))
        else:
            clusters += random_clusters(rng, 1, rings=rings)
    zero_event(phase, ident(4), zero_deposits(rng, rings), clusters)

    # event 5: one zero cluster only
    zero_event(phase, ident(5), zero_deposits(rng, rings), [zero_cluster(rng, "exact")])
    trailing_headers(phase, [ident(6)] * GROUPS, ident(6))
    run.phases.append(phase)

    # phase 1: the bench resets the core during the output of event 0, two clusters in
    # three of which are zero, so the pipeline holds zero clusters at the reset
    phase = Phase(interrupted=True)
    for event in range(3):
        clusters = []
        for index in range(256):
            if index % 3 == 2:
                clusters += random_clusters(rng, 1, rings=rings)
            else:
                clusters.append(zero_cluster(rng, rng.choice(("exact", "clamped", "empty"))))
        zero_event(phase, bunch_id(700, event), zero_deposits(rng, rings), clusters)
    trailing_headers(phase, [bunch_id(700, 3)] * GROUPS, bunch_id(700, 3))
    run.phases.append(phase)

    # phase 2: after the reset, a zero cluster first, then bunch ID 0 with every
    # cluster zero, so that event gives 0x8000000000000000 alone
    phase = Phase()
    ident = lambda event: bunch_id(4096 - model.EVENT_SPACING, event)
    clusters = [zero_cluster(rng, "exact")] + random_clusters(rng, 20, rings=rings)
    clusters += zero_clusters(rng, 5)
    zero_event(phase, ident(0), zero_deposits(rng, rings), clusters)
    zero_event(phase, ident(1), zero_deposits(rng, rings), zero_clusters(rng, 8))
    zero_event(phase, ident(2), zero_deposits(rng, rings), random_clusters(rng, 20, rings=rings))
    trailing_headers(phase, [ident(3)] * GROUPS, ident(3))
    run.phases.append(phase)
    return run


RUNS = (run_single_bin, run_alternating, run_workload, run_directed, run_realign,
        run_reset_core, run_reset_cfg, run_reset_min, run_registers, run_random,
        run_zero, run_orbit)


# expected results

def check_script(state, volatile):
    lines = []
    for address in sorted(model.COUNTER_ADDRESSES.values()):
        lines.append((OP_READ, address, state.read_register(address)))
    lines.append((OP_READ, model.STATUS_ADDR, state.read_register(model.STATUS_ADDR)))
    for index in range(GROUPS * RINGS):
        address = model.DENSITY_BASE + index
        value = state.read_register(address)
        if value is not None:
            lines.append((OP_READ, address, value))
    for address in list(range(RINGS)) + list(range(model.AREA_BASE, model.AREA_BASE + 64)):
        if address not in volatile:
            lines.append((OP_READ, address, state.read_register(address)))
    return lines


def register_script(state, script, volatile):
    lines = []
    for op, address, data in script:
        if op == "check":
            lines += check_script(state, volatile)
            continue
        lines.append((op, address, data))
        state.write_register(address, data)
        lines.append((OP_READ, address, state.read_register(address)))
    return lines


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def script_lines(script):
    return ["%x%03x%04x%08x" % (op, 0, address, data) for op, address, data in script]


def write_run(run):
    run_dir = os.path.join(CASE_DIR, run.name)
    if os.path.isdir(run_dir):
        shutil.rmtree(run_dir)
    os.makedirs(run_dir)
    write_lines(os.path.join(run_dir, "setup.hex"), script_lines(run.setup))
    if len(run.setup) > MAX_SCRIPT_LINES:
        raise ValueError("%s: setup too long" % run.name)

    for index, phase in enumerate(run.phases):
        phase_dir = os.path.join(run_dir, str(index))
        os.makedirs(phase_dir)
        for group in range(GROUPS):
            flits = phase.deposits[group]
            if len(flits) > MAX_DEPOSIT_FLITS or any(gap > MAX_GAP for gap, _ in flits):
                raise ValueError("%s: deposit stream too long" % run.name)
            write_lines(os.path.join(phase_dir, "dep%d.hex" % group),
                        ["%02x%08x" % (gap, flit) for gap, flit in flits])
        if len(phase.clusters) > MAX_CLUSTER_FLITS:
            raise ValueError("%s: cluster stream too long" % run.name)
        write_lines(os.path.join(phase_dir, "cin.hex"),
                    ["%02x%016x" % (gap, flit) for gap, flit in phase.clusters])

    for phi_columns in PHI_VALUES:
        state = model.PucModel(phi_columns)
        for op, address, data in run.setup:
            state.write_register(address, data)
        for index, phase in enumerate(run.phases):
            if index in run.table_reload_before:
                for op, address, data in run.setup:
                    state.write_register(address, data)
            if index > 0:
                state.reset_core()
            output, blocked = state.run([[flit for _, flit in stream] for stream in phase.deposits],
                                        [flit for _, flit in phase.clusters])
            if any(count > MAX_BLOCKED_FLITS for count in blocked):
                raise ValueError("%s phase %d: %s flits never accepted" % (run.name, index, blocked))
            if state.dropped_bin_flits:
                raise ValueError("%s phase %d: a dropped event holds a bin past PHI_COLUMNS"
                                 % (run.name, index))
            if len(output) > MAX_OUTPUT_FLITS:
                raise ValueError("%s: output too long" % run.name)
            expected_dir = os.path.join(run_dir, str(index), "phi%d" % phi_columns)
            os.makedirs(expected_dir)
            write_lines(os.path.join(expected_dir, "cout.hex"), ["%016x" % flit for flit in output])
            if phase.interrupted:
                # a reset in mid-traffic leaves a part-written density table
                state.density = [None] * (GROUPS * RINGS)
                checks = []
            else:
                checks = check_script(state, run.volatile)
                if index in run.scripts:
                    checks += register_script(state, run.scripts[index], run.volatile)
            if len(checks) > MAX_SCRIPT_LINES:
                raise ValueError("%s: check script too long" % run.name)
            write_lines(os.path.join(expected_dir, "check.hex"), script_lines(checks))
            counts = [len(stream) for stream in phase.deposits]
            counts += [len(phase.clusters), len(output), len(checks)]
            write_lines(os.path.join(expected_dir, "counts.hex"), ["%08x" % count for count in counts])


def main():
    names = sys.argv[1:]
    for build in RUNS:
        run = build()
        if names and run.name not in names:
            continue
        write_run(run)
        print("wrote", run.name)


if __name__ == "__main__":
    main()
