RINGS = 32
GROUPS = 4
BIN_MAX = 0xFFFF
DENSITY_MAX = 16383
FOOTPRINT_CODES = 64
CLUSTER_CAPACITY = 256
ID_MASK = 0xFFF
ORBIT_LENGTH = 3564

# bunch ID steps of one, two and three events, 18 crossings apart
EVENT_SPACING = 18
MAX_DROP_EVENTS = 3
BEHIND_STEPS = tuple(EVENT_SPACING * step for step in range(1, MAX_DROP_EVENTS + 1))

# register map
RECIPROCAL_BASE = 0x0000
AREA_BASE = 0x0040
DENSITY_BASE = 0x0080
STATUS_ADDR = 0x0100
COUNTER_BASE = 0x0110

COUNTER_NAMES = (
    "DEPOSIT_EVENTS",
    "CORRECTED_EVENTS",
    "BUNCH_ID_MISMATCH",
    "CLUSTER_EVENT_DROPS",
    "DENSITY_EVENT_RELEASES",
    "CLUSTER_OVERFLOW_DROPS",
    "CLUSTER_PREHEADER_DROPS",
)

COUNTER_ADDRESSES = {name: COUNTER_BASE + offset for offset, name in enumerate(COUNTER_NAMES)}
for _group in range(GROUPS):
    COUNTER_ADDRESSES["DEPOSIT_BIN_DROPS%d" % _group] = 0x0118 + _group
    COUNTER_ADDRESSES["DEPOSIT_PREHEADER_DROPS%d" % _group] = 0x011C + _group
    COUNTER_ADDRESSES["DEPOSIT_EVENT_DROPS%d" % _group] = 0x0120 + _group


def is_behind(own_id, other_id):
    if own_id < ORBIT_LENGTH and other_id < ORBIT_LENGTH:
        return (other_id - own_id) % ORBIT_LENGTH in BEHIND_STEPS
    return (other_id - own_id) & ID_MASK in BEHIND_STEPS


def deposit_header(bunch_id):
    return (1 << 31) | (bunch_id & ID_MASK)


def deposit_flit(ring, phi, energy):
    return ((ring & 31) << 20) | ((phi & 15) << 16) | (energy & 0xFFFF)


def cluster_header(bunch_id):
    return (1 << 63) | (bunch_id & ID_MASK)


def cluster_flit(group, ring, code, energy, carried=0):
    return (
        ((carried & ((1 << 34) - 1)) << 29)
        | ((group & 3) << 27)
        | ((ring & 31) << 22)
        | ((code & 63) << 16)
        | (energy & 0xFFFF)
    )


def output_header(bunch_id, overflow, mismatch):
    return (1 << 63) | (int(overflow) << 13) | (int(mismatch) << 12) | (bunch_id & ID_MASK)


# preheader flit count, and (bunch ID, data flits) for every header
def split_deposit_stream(flits):
    preheader = 0
    segments = []
    for flit in flits:
        if flit >> 31 & 1:
            segments.append((flit & ID_MASK, []))
        elif segments:
            segments[-1][1].append(flit)
        else:
            preheader += 1
    return preheader, segments


def split_cluster_stream(flits):
    preheader = 0
    segments = []
    for flit in flits:
        if flit >> 63 & 1:
            segments.append((flit & ID_MASK, []))
        elif segments:
            segments[-1][1].append(flit)
        else:
            preheader += 1
    return preheader, segments


def ring_median(values):
    ordered = sorted(values)
    count = len(ordered)
    return (ordered[(count - 1) // 2] + ordered[count // 2]) // 2


def density_of(median, reciprocal):
    return min(DENSITY_MAX, (median * reciprocal) >> 14)


def corrected_energy(energy, area, density):
    subtrahend = (area * density + 32) >> 6
    return energy - subtrahend if energy >= subtrahend else 0


class DepositEvent:
    def __init__(self, bunch_id, mismatch):
        self.bunch_id = bunch_id
        self.mismatch = mismatch
        self.bins = [[[0] * 16 for _ in range(RINGS)] for _ in range(GROUPS)]


class ClusterEvent:
    def __init__(self, bunch_id):
        self.bunch_id = bunch_id
        self.clusters = []
        self.overflow = False


class PucModel:
    def __init__(self, phi_columns=16):
        if not 12 <= phi_columns <= 16:
            raise ValueError("PHI_COLUMNS must be 12 to 16")
        self.phi_columns = phi_columns
        self.reciprocal = [None] * RINGS
        self.area = [None] * FOOTPRINT_CODES
        # the density table has no reset and is unknown until the first readout
        self.density = [None] * (GROUPS * RINGS)
        self.reset_core()

    # core reset: counters and event state, tables kept
    def reset_core(self):
        self.counters = {name: 0 for name in COUNTER_ADDRESSES}
        self.deposit_open = None
        self.density_held = None
        self.deposit_seen_header = [False] * GROUPS
        self.cluster_seen_header = False
        self.cluster_open = None
        self.cluster_closed = []
        # whether a dropped event counts its own bin drops is left open by the
        # specification, so such stimulus is reported here and avoided
        self.dropped_bin_flits = 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # register port
    def write_register(self, address, data):
        if RECIPROCAL_BASE <= address < RECIPROCAL_BASE + RINGS:
            self.reciprocal[address - RECIPROCAL_BASE] = data & 0xFFFF
        elif AREA_BASE <= address < AREA_BASE + FOOTPRINT_CODES:
            self.area[address - AREA_BASE] = data & 0x3FF

    def status(self):
        return (
            int(self.deposit_open is not None) << 1
            | int(self.density_held is not None) << 2
            | self.phi_columns << 4
        )

    # None where the block holds no known value
    def read_register(self, address):
        if RECIPROCAL_BASE <= address < RECIPROCAL_BASE + RINGS:
            return self.reciprocal[address - RECIPROCAL_BASE]
        if AREA_BASE <= address < AREA_BASE + FOOTPRINT_CODES:
            return self.area[address - AREA_BASE]
        if DENSITY_BASE <= address < DENSITY_BASE + GROUPS * RINGS:
            return self.density[address - DENSITY_BASE]
        if address == STATUS_ADDR:
            return self.status()
        for name, counter_address in COUNTER_ADDRESSES.items():
            if counter_address == address:
                return self.counters[name]
        return 0

    # One stretch of traffic between core resets, in stream order only, because no
    # output depends on timing while the tables stay unchanged. Gives the output flits
    # and, per input stream, the flits that stay behind a header that never moves.
    def run(self, deposit_streams, cluster_stream):
        self.output = []
        deposit_segments = []
        for group, flits in enumerate(deposit_streams):
            preheader, segments = split_deposit_stream(flits)
            if self.deposit_seen_header[group]:
                raise ValueError("a stream continues across run() only after a reset")
            if preheader:
                self.count("DEPOSIT_PREHEADER_DROPS%d" % group, preheader)
            deposit_segments.append(segments)
        preheader, cluster_segments = split_cluster_stream(cluster_stream)
        if preheader:
            self.count("CLUSTER_PREHEADER_DROPS", preheader)

        deposit_next = [0] * GROUPS
        cluster_next = 0
        progress = True
        while progress:
            progress = False
            if self._resolve():
                progress = True
                continue
            if all(deposit_next[g] < len(deposit_segments[g]) for g in range(GROUPS)):
                heads = [deposit_segments[g][deposit_next[g]] for g in range(GROUPS)]
                if self._deposit_barrier(heads, deposit_next):
                    progress = True
                    continue
            if cluster_next < len(cluster_segments):
                if self._cluster_header(cluster_segments[cluster_next]):
                    cluster_next += 1
                    progress = True

        blocked = []
        for group in range(GROUPS):
            rest = deposit_segments[group][deposit_next[group]:]
            blocked.append(sum(1 + len(data) for _, data in rest))
        rest = cluster_segments[cluster_next:]
        blocked.append(sum(1 + len(data) for _, data in rest))
        return self.output, blocked

    def _deposit_barrier(self, heads, deposit_next):
        # the barrier also waits for the density table when an event is open
        if self.deposit_open is not None and self.density_held is not None:
            return False
        ids = [bunch_id for bunch_id, _ in heads]
        behind = [any(is_behind(ids[i], ids[j]) for j in range(GROUPS)) for i in range(GROUPS)]
        if any(behind):
            for group in range(GROUPS):
                if behind[group]:
                    self.count("DEPOSIT_EVENT_DROPS%d" % group)
                    for flit in heads[group][1]:
                        if flit >> 16 & 15 >= self.phi_columns:
                            self.dropped_bin_flits += 1
                    deposit_next[group] += 1
            return True

        if self.deposit_open is not None:
            self._readout(self.deposit_open)
        event = DepositEvent(ids[0], len(set(ids)) > 1)
        for group, (_, data) in enumerate(heads):
            for flit in data:
                self._accumulate(event, group, flit)
            deposit_next[group] += 1
            self.deposit_seen_header[group] = True
        self.deposit_open = event
        self.count("DEPOSIT_EVENTS")
        return True

    def _accumulate(self, event, group, flit):
        ring = flit >> 20 & 31
        phi = flit >> 16 & 15
        if phi >= self.phi_columns:
            self.count("DEPOSIT_BIN_DROPS%d" % group)
            return
        bins = event.bins[group][ring]
        bins[phi] = min(BIN_MAX, bins[phi] + (flit & 0xFFFF))

    def _readout(self, event):
        for group in range(GROUPS):
            for ring in range(RINGS):
                median = ring_median(event.bins[group][ring][: self.phi_columns])
                reciprocal = self.reciprocal[ring]
                if reciprocal is None:
                    raise ValueError("reciprocal table not loaded")
                self.density[group * RINGS + ring] = density_of(median, reciprocal)
        self.density_held = event

    def _cluster_header(self, segment):
        bunch_id, data = segment
        if self.cluster_open is not None:
            if self.cluster_closed:
                return False
            self.cluster_closed.append(self.cluster_open)
        event = ClusterEvent(bunch_id)
        for flit in data:
            if len(event.clusters) < CLUSTER_CAPACITY:
                event.clusters.append(flit)
            else:
                event.overflow = True
                self.count("CLUSTER_OVERFLOW_DROPS")
        self.cluster_open = event
        self.cluster_seen_header = True
        return True

    def _resolve(self):
        if self.density_held is None or not self.cluster_closed:
            return False
        density_event = self.density_held
        cluster_event = self.cluster_closed[0]
        if is_behind(cluster_event.bunch_id, density_event.bunch_id):
            self.count("CLUSTER_EVENT_DROPS")
            self.cluster_closed.pop(0)
            return True
        if is_behind(density_event.bunch_id, cluster_event.bunch_id):
            self.count("DENSITY_EVENT_RELEASES")
            self.density_held = None
            return True

        mismatch = density_event.mismatch or density_event.bunch_id != cluster_event.bunch_id
        self.output.append(output_header(cluster_event.bunch_id, cluster_event.overflow, mismatch))
        for flit in cluster_event.clusters:
            group = flit >> 27 & 3
            ring = flit >> 22 & 31
            code = flit >> 16 & 63
            area = self.area[code]
            if area is None:
                raise ValueError("area table not loaded")
            energy = corrected_energy(flit & 0xFFFF, area, self.density[group * RINGS + ring])
            # a cluster corrected to zero is not sent, and its header still is
            if energy:
                self.output.append(flit & ~0xFFFF | energy)
        if mismatch:
            self.count("BUNCH_ID_MISMATCH")
        self.count("CORRECTED_EVENTS")
        self.cluster_closed.pop(0)
        self.density_held = None
        return True
