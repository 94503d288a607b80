# =============================================================================
# mhc_model.py  Transaction-level reference model of the collector
# =============================================================================

import struct
from dataclasses import dataclass

# =============================================================================
# Sizes and encodings
# =============================================================================

SLOTS = 256
STACK_DEPTH = 8
LEGAL_RANKS = (6, 8, 10)

MASK32 = 0xFFFF_FFFF
SIGN_BIT = 0x8000_0000
EXPONENT_MASK = 0x7F80_0000
MANTISSA_MASK = 0x007F_FFFF

IDLE = "IDLE"
ACTIVE = "ACTIVE"
FINISHED = "FINISHED"
DRAINING = "DRAINING"

ENABLE_COLLECT = 0x1
ENABLE_CULL = 0x2
ENABLE_PRUNE = 0x4
ENABLE_RESET = 0x7

OPAQUE_BIT = 88

# Steppings and their ID register values
STEPPINGS = {
    "base": 0x4D48_4301,
    "clamp": 0x4D48_4302,
}

# Register map
ADDRESS_MASK = 0xFFC

REGISTERS = {
    "ID": 0x000,
    "PARAM": 0x004,
    "HITS_N": 0x010,
    "ENABLE": 0x014,
    "STATUS": 0x018,
}

COUNTERS = (
    "CNT_LAUNCH",
    "CNT_LAUNCH_DISCARD",
    "CNT_HIT",
    "CNT_HIT_DISCARD",
    "CNT_HIT_BAD",
    "CNT_HIT_CULLED",
    "CNT_PUSH",
    "CNT_PUSH_OVERFLOW",
    "CNT_POP",
    "CNT_POP_EMPTY",
    "CNT_PRUNED",
    "CNT_STACK_DISCARD",
    "CNT_DRAIN",
)
COUNTER_BASE = 0x100
REGISTERS.update({name: COUNTER_BASE + 4 * index for index, name in enumerate(COUNTERS)})


# =============================================================================
# Field encoding
# =============================================================================

def fp32_bits(value):
    """Raw FP32 bits of a number, or of a string such as "0x80000000" or "inf"."""
    if isinstance(value, bool):
        raise ValueError(f"not a distance: {value!r}")
    if isinstance(value, str) and value.lower().startswith("0x"):
        return bits_field(int(value, 16), 32, "distance")
    return struct.unpack("<I", struct.pack("<f", float(value)))[0]


def bits_field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value:#x} does not fit in {width} bits")
    return value


def is_opaque(record):
    return bool(record >> OPAQUE_BIT & 1)


def is_nan(bits):
    return (bits & EXPONENT_MASK) == EXPONENT_MASK and (bits & MANTISSA_MASK) != 0


def pack_record(distance, primitive=0, instance=0, flags=0, u=0, v=0):
    return (bits_field(distance, 32, "distance")
            | bits_field(primitive, 32, "primitive") << 32
            | bits_field(instance, 24, "instance") << 64
            | bits_field(flags, 8, "flags") << 88
            | bits_field(u, 16, "u") << 96
            | bits_field(v, 16, "v") << 112)


def pack_entry(node, distance):
    return bits_field(node, 32, "node") | bits_field(distance, 32, "distance") << 32


def entry_distance(entry):
    # A negative entry distance takes part in pruning as 0 but stays stored as given.
    distance = entry >> 32
    return 0 if distance & SIGN_BIT else distance


@dataclass
class SlotStatus:
    state: str = IDLE
    count: int = 0
    depth: int = 0
    overflow: bool = False


# =============================================================================
# Collector
# =============================================================================

class Collector:
    """One collector, both clock domains, applied one whole transaction at a time."""

    def __init__(self, ranks=8, fill=(1 << 128) - 1, stepping="base"):
        if ranks not in LEGAL_RANKS:
            raise ValueError(f"RANKS must be one of {LEGAL_RANKS}, not {ranks}")
        if stepping not in STEPPINGS:
            raise ValueError(f"stepping must be one of {sorted(STEPPINGS)}, not {stepping!r}")
        self.ranks = ranks
        self.clamp = stepping == "clamp"
        self.block_id = STEPPINGS[stepping]
        bits_field(fill, 128, "fill")

        # SRAM contents, never cleared by a reset
        self.hit_banks = [[fill] * SLOTS for _ in range(ranks)]
        self.stack_banks = [[fill & (1 << 64) - 1] * SLOTS for _ in range(STACK_DEPTH)]
        self.cull_store = [fill & MASK32] * SLOTS

        # Power-on: both domains leave reset together
        self.apb_in_reset = False
        self.core_in_reset = False
        self._clear_apb()
        self._clear_core()
        self._send_config()

    # -------------------------------------------------------------------------
    # Domain state
    # -------------------------------------------------------------------------

    def _clear_apb(self):
        self.hits_n = self.ranks
        self.enable = ENABLE_RESET

    def _clear_core(self):
        self.status = [SlotStatus() for _ in range(SLOTS)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.core_n = self.ranks
        self.core_n_next = self.ranks
        self.core_enable = ENABLE_RESET
        self.config_missing = True
        self.drain_next = 0
        self.drain_open = None

    def _send_config(self):
        if self.apb_in_reset or self.core_in_reset:
            return
        self.core_enable = self.enable
        self.core_n_next = self.hits_n
        self.config_missing = False
        self._settle()

    def _settle(self):
        # A new N waits for every slot to be idle, because finished and
        # draining rays still hold ranks and counts sized by the old N.
        if self.core_n_next != self.core_n and all(s.state == IDLE for s in self.status):
            self.core_n = self.core_n_next

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    @property
    def n_pending(self):
        return self.core_n_next != self.core_n

    @property
    def launch_ready(self):
        return not (self.core_in_reset or self.config_missing or self.n_pending)

    def _slot(self, slot):
        bits_field(slot, 8, "slot")
        return self.status[slot]

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset_assert(self):
        self.core_in_reset = True
        self._clear_core()
        return {}

    def core_reset_release(self):
        # The core asks for its configuration once its reset ends.
        self.core_in_reset = False
        self._send_config()
        return {}

    def apb_reset_assert(self):
        self.apb_in_reset = True
        self._clear_apb()
        return {}

    def apb_reset_release(self):
        self.apb_in_reset = False
        self._send_config()
        return {}

    # -------------------------------------------------------------------------
    # Launch port
    # -------------------------------------------------------------------------

    def launch(self, slot, tmax, root):
        status = self._slot(slot)
        bits_field(tmax, 32, "tmax")
        if not self.launch_ready:
            return {"outcome": "not_ready"}

        if status.state != IDLE:
            self._count("CNT_LAUNCH_DISCARD")
            return {"outcome": "discarded"}

        self.stack_banks[0][slot] = pack_entry(root, 0)
        self.cull_store[slot] = 0 if tmax & SIGN_BIT else tmax
        self.status[slot] = SlotStatus(state=ACTIVE, depth=1)
        self._count("CNT_LAUNCH")
        return {"outcome": "started"}

    # -------------------------------------------------------------------------
    # Hit ports and insertion
    # -------------------------------------------------------------------------

    def hit(self, slot, record):
        status = self._slot(slot)
        bits_field(record, 128, "record")
        if self.core_in_reset:
            return {"outcome": "not_ready"}

        # Distance check at intake
        distance = record & MASK32
        if distance == SIGN_BIT:
            record &= ~MASK32
            distance = 0
        elif distance & SIGN_BIT or is_nan(distance):
            self._count("CNT_HIT_BAD")
            return {"outcome": "bad"}

        # Slot check in stage A
        if not self.core_enable & ENABLE_COLLECT or status.state in (IDLE, DRAINING):
            self._count("CNT_HIT_DISCARD")
            return {"outcome": "discarded"}

        # Position after every held rank that is not farther
        held = [self.hit_banks[rank][slot] for rank in range(status.count)]
        position = sum(1 for old in held if old & MASK32 <= distance)
        if position >= self.core_n:
            self._count("CNT_HIT_CULLED")
            return {"outcome": "culled"}

        # Nothing lands behind a held opaque hit
        if self.clamp and any(is_opaque(old) for old in held[:position]):
            self._count("CNT_HIT_CULLED")
            return {"outcome": "culled"}

        # Shift and write back
        kept = (held[:position] + [record] + held[position:])[:self.core_n]
        opaque = self.clamp and is_opaque(record)
        if opaque:
            kept = kept[:position + 1]
        for rank in range(position, len(kept)):
            self.hit_banks[rank][slot] = kept[rank]
        status.count = len(kept)

        # Culling update, by an opaque hit at any count
        if (status.count == self.core_n or opaque) and self.core_enable & ENABLE_CULL:
            self.cull_store[slot] = kept[-1] & MASK32

        self._count("CNT_HIT")
        return {"outcome": "inserted", "rank": position, "count": status.count}

    # -------------------------------------------------------------------------
    # Stack push and pop
    # -------------------------------------------------------------------------

    def push(self, slot, entry0, entry1=None):
        status = self._slot(slot)
        entries = [bits_field(entry0, 64, "entry0")]
        if entry1 is not None:
            entries.append(bits_field(entry1, 64, "entry1"))
        if self.core_in_reset:
            return {"outcome": "not_ready"}

        if status.state != ACTIVE:
            self._count("CNT_STACK_DISCARD")
            return {"outcome": "discarded"}
        self._count("CNT_PUSH")

        # Entry 1 takes the last free depth, so entry 0 is the first dropped.
        free = STACK_DEPTH - status.depth
        written = entries[max(0, len(entries) - free):]
        for entry in written:
            self.stack_banks[status.depth][slot] = entry
            status.depth += 1

        if len(written) < len(entries):
            status.overflow = True
            self._count("CNT_PUSH_OVERFLOW")
            return {"outcome": "overflow", "depth": status.depth}
        return {"outcome": "pushed", "depth": status.depth}

    def pop(self, slot):
        status = self._slot(slot)
        if self.core_in_reset:
            return {"outcome": "not_ready"}

        # pop_tcull is left out for a slot that is not active, because its value is unspecified.
        if status.state != ACTIVE:
            self._count("CNT_STACK_DISCARD")
            return {"outcome": "discarded", "empty": True, "node": 0}

        # Topmost entry that passes the pruning test
        tcull = self.cull_store[slot]
        prune = self.core_enable & ENABLE_PRUNE
        chosen = None
        for index in reversed(range(status.depth)):
            if not prune or entry_distance(self.stack_banks[index][slot]) <= tcull:
                chosen = index
                break

        # Empty: every held entry was pruned
        if chosen is None:
            pruned = status.depth
            status.depth = 0
            status.state = FINISHED
            self._count("CNT_POP_EMPTY")
            self._count("CNT_PRUNED", pruned)
            return {"outcome": "empty", "empty": True, "node": 0,
                    "tcull": tcull, "pruned": pruned, "depth": 0}

        pruned = status.depth - 1 - chosen
        status.depth = chosen
        self._count("CNT_POP")
        self._count("CNT_PRUNED", pruned)
        return {"outcome": "entry", "empty": False,
                "node": self.stack_banks[chosen][slot] & MASK32,
                "tcull": tcull, "pruned": pruned, "depth": chosen}

    # -------------------------------------------------------------------------
    # Drain port
    # -------------------------------------------------------------------------

    def drain(self, beats=None):
        """Accept up to `beats` beats from the drain port, all of one ray when None."""
        if self.core_in_reset:
            return {"valid": False}

        # Round-robin pick among finished rays
        if self.drain_open is None:
            for offset in range(SLOTS):
                slot = (self.drain_next + offset) % SLOTS
                if self.status[slot].state == FINISHED:
                    break
            else:
                return {"valid": False}
            self.drain_next = (slot + 1) % SLOTS
            self.drain_open = self._drain_read(slot)

        # Beats accepted by the SM
        ray = self.drain_open
        total = self.ranks // 2
        stop = total if beats is None else min(total, ray["next_beat"] + beats)
        accepted = []
        for beat in range(ray["next_beat"], stop):
            low, high = ray["ranks"][2 * beat], ray["ranks"][2 * beat + 1]
            accepted.append({"beat": beat, "last": beat == total - 1,
                             "data": low | high << 128})
        ray["next_beat"] = stop

        # Last beat frees the slot
        slot = ray["slot"]
        if stop == total:
            self.status[slot] = SlotStatus()
            self.drain_open = None
            self._count("CNT_DRAIN")
            self._settle()

        held = ray["ranks"][:ray["count"]]
        return {"valid": True, "slot": slot, "count": ray["count"],
                "overflow": ray["overflow"], "beats": accepted,
                "distances": [record & MASK32 for record in held],
                "prims": [(record >> 32) & MASK32 for record in held]}

    def _drain_read(self, slot):
        status = self.status[slot]
        status.state = DRAINING
        ranks = [self.hit_banks[rank][slot] if rank < status.count else 0
                 for rank in range(self.ranks)]
        return {"slot": slot, "count": status.count, "overflow": status.overflow,
                "ranks": ranks, "next_beat": 0}

    # -------------------------------------------------------------------------
    # APB registers
    # -------------------------------------------------------------------------

    def apb_read(self, address):
        if self.apb_in_reset:
            return {"outcome": "not_ready"}
        address &= ADDRESS_MASK
        counter = self._counter_name(address)

        if address == REGISTERS["ID"]:
            data = self.block_id
        elif address == REGISTERS["PARAM"]:
            data = self.ranks | STACK_DEPTH << 8 | SLOTS << 16
        elif address == REGISTERS["HITS_N"]:
            data = self.hits_n
        elif address == REGISTERS["ENABLE"]:
            data = self.enable
        elif address == REGISTERS["STATUS"]:
            # A configuration transfer ends inside its transaction, so bit 1 reads 0 here.
            data = int(self.core_in_reset)
        elif counter is not None and not self.core_in_reset:
            data = self.counters[counter]
        else:
            return {"pslverr": True, "prdata": 0}
        return {"pslverr": False, "prdata": data}

    def apb_write(self, address, data):
        if self.apb_in_reset:
            return {"outcome": "not_ready"}
        address &= ADDRESS_MASK
        bits_field(data, 32, "pwdata")

        if address == REGISTERS["HITS_N"]:
            n = data & 0xF
            if not 1 <= n <= self.ranks:
                return {"pslverr": True}
            self.hits_n = n
        elif address == REGISTERS["ENABLE"]:
            self.enable = data & ENABLE_RESET
        else:
            return {"pslverr": True}

        # Sent to the core after every write, or when the core leaves reset
        self._send_config()
        return {"pslverr": False}

    def _counter_name(self, address):
        index = (address - COUNTER_BASE) // 4
        if address >= COUNTER_BASE and index < len(COUNTERS):
            return COUNTERS[index]
        return None

    # -------------------------------------------------------------------------
    # State for directed cases
    # -------------------------------------------------------------------------

    def peek(self, slot=None):
        core = {"n": self.core_n, "n_pending": self.n_pending,
                "config_missing": self.config_missing,
                "launch_ready": self.launch_ready, "enable": self.core_enable}
        if slot is None:
            return core
        status = self._slot(slot)
        return dict(core, state=status.state, count=status.count, depth=status.depth,
                    overflow=status.overflow, tcull=self.cull_store[slot])
