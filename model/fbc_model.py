# Antares-FBC reference model

from collections import deque
from dataclasses import dataclass

TAPS_PER_LANE = 48
SLOT_WRITE_CYCLE = 51
STROBE_SPACING = 64
IDLE_CYCLES = 128
QUEUE_DEPTH = 4
IDLE_WRITE_SPACING = 4
ZERO_WRITE_SPACING = 64
ZERO_RUN_LIMIT = 192
UPDATE_ROWS_PER_SLOT = 4
LFSR_MASK = (1 << 23) - 1

# Register word indices (byte offset / 4)
REG_CTRL = 1
REG_PROBE_LEVEL = 2
REG_WINDOW = 3
REG_SHIFT = 4

# Stimulus kinds
KIND_END = 0
KIND_RX = 1
KIND_TX = 2
KIND_WRITE = 3
KIND_READ = 4

# A register write is applied at edge + 48 when receive is idle then. The
# stimulus keeps strobes and the start of receive idle out of edge .. edge + 63
# so that the exact arrival of the crossing makes no difference.
WRITE_ARRIVAL = 48
WRITE_QUIET = 64

COUNTER_NAMES = ("rx_overrun", "tx_overrun", "rx_uncancelled",
                 "corr_skipped", "tx_dropped", "windows_done", "rx_saturated")


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def lfsr_step(state):
    bit = ((state >> 22) ^ (state >> 17)) & 1
    return bit, ((state << 1) | bit) & LFSR_MASK


def probe_symbol(state):
    """Return ((I sign bit, Q sign bit), next state); a sign bit of 1 is negative."""
    sign_i, state = lfsr_step(state)
    sign_q, state = lfsr_step(state)
    return (sign_i, sign_q), state


def estimate_sum(tap_i, tap_q, history):
    sum_i = 0
    sum_q = 0
    for h_i, h_q, (x_i, x_q) in zip(tap_i, tap_q, history):
        sum_i += h_i * x_i - h_q * x_q
        sum_q += h_i * x_q + h_q * x_i
    return sum_i, sum_q


def estimate_value(sum_i, sum_q):
    return (saturate((sum_i + (1 << 13)) >> 14, 12),
            saturate((sum_q + (1 << 13)) >> 14, 12))


def tap_word(tap_i, tap_q):
    return ((tap_q & 0xFFFF) << 16) | (tap_i & 0xFFFF)


@dataclass(frozen=True)
class Config:
    cancel: bool = False
    adapt: bool = False
    probe: bool = False
    level: int = 10
    window: int = 10
    shift: int = 12


@dataclass
class Event:
    edge: int
    kind: int
    first: int = 0
    second: int = 0


@dataclass
class SlotRecord:
    edge: int
    rx: tuple
    estimate: tuple
    d: int
    cancelled: bool
    residual: tuple
    correlated: bool
    lane: int


class ModelError(Exception):
    pass


class FbcModel:
    def __init__(self, lanes=4):
        if not 3 <= lanes <= 5:
            raise ModelError(f"LANES = {lanes} is outside 3 to 5")
        self.lanes = lanes
        self.size = TAPS_PER_LANE * lanes

        # Register file at its reset values
        self.registers = {REG_CTRL: 0, REG_PROBE_LEVEL: 10, REG_WINDOW: 10, REG_SHIFT: 12}
        self.config = self._register_config()

        # Core state right after reset
        self.history = [(0, 0)] * self.size
        self.symbols = [None] * (self.size + 2)
        self.zero_run = ZERO_RUN_LIMIT
        self.lfsr = LFSR_MASK
        self.queue = deque()
        self.last_rx = None
        self.last_tx = None
        self.last_write = None
        self.slot_start = None
        self.estimate = None
        self.estimate_d = 0
        self.tap_i = [0] * self.size
        self.tap_q = [0] * self.size
        self.acc_i = [0] * self.size
        self.acc_q = [0] * self.size
        self.window_lane = 0
        self.window_count = 0
        self.update = None
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

        # Outputs and diagnostics
        self.rx_out = []
        self.tx_out = []
        self.tx_symbols = []
        self.writes = []
        self.reads = []
        self.slots = []
        self.applied = []
        self.ambiguous = []
        self.drop_check = None
        self.window_ends = []
        self.update_steps = []
        self.saturation = dict.fromkeys(
            ("tx_high", "tx_low", "estimate_high", "estimate_low", "residual_high",
             "residual_low", "tap_high", "tap_low"), 0)

    # Register file

    def _register_config(self):
        ctrl = self.registers[REG_CTRL]
        return Config(cancel=bool(ctrl & 1), adapt=bool(ctrl & 2), probe=bool(ctrl & 4),
                      level=self.registers[REG_PROBE_LEVEL], window=self.registers[REG_WINDOW],
                      shift=self.registers[REG_SHIFT])

    def write_register(self, index, value):
        """Write a configuration register; returns the configuration word sent."""
        if index == REG_CTRL:
            value &= 0x7
        elif index == REG_PROBE_LEVEL:
            value &= 0xF
            if not 4 <= value <= 10:
                raise ModelError(f"PROBE_LEVEL {value} would be refused")
        elif index == REG_WINDOW:
            value &= 0x1F
            if not 10 <= value <= 16:
                raise ModelError(f"WINDOW {value} would be refused")
        elif index == REG_SHIFT:
            value &= 0x1F
        else:
            raise ModelError(f"register index {index} is not a configuration register")
        self.registers[index] = value
        return self._register_config()

    def setup(self, writes):
        """Apply the setup writes, all crossed and applied before edge 0."""
        for index, value in writes:
            self.config = self.write_register(index, value)

    # Sample streams

    def run(self, events, end_edge):
        rx_at = {}
        tx_at = {}
        read_at = {}
        pending = deque()
        write_edges = []
        for event in sorted(events, key=lambda item: (item.edge, item.kind)):
            if event.edge < 0 or event.edge > end_edge:
                raise ModelError(f"event at edge {event.edge} outside 0 .. {end_edge}")
            table = {KIND_RX: rx_at, KIND_TX: tx_at}.get(event.kind)
            if table is not None:
                if event.edge in table:
                    raise ModelError(f"two strobes of one stream at edge {event.edge}")
                table[event.edge] = (saturate(event.first, 12), saturate(event.second, 12))
                if (event.first, event.second) != table[event.edge]:
                    raise ModelError(f"sample out of 12-bit range at edge {event.edge}")
            elif event.kind == KIND_WRITE:
                pending.append((event.edge, self.write_register(event.first, event.second)))
                write_edges.append(event.edge)
            elif event.kind == KIND_READ:
                if not 0 <= event.first < len(COUNTER_NAMES):
                    raise ModelError(f"counter index {event.first} at edge {event.edge} does not exist")
                read_at.setdefault(event.edge, []).append(event.first)
            elif event.kind != KIND_END:
                raise ModelError(f"unknown stimulus kind {event.kind}")

        # Keep strobes out of the crossing window of every write
        for write_edge in write_edges:
            for edge in range(write_edge, write_edge + WRITE_QUIET):
                if edge in rx_at or edge in tx_at:
                    raise ModelError(f"strobe at edge {edge} inside the window of the write at {write_edge}")

        for edge in range(end_edge + 1):
            rx = rx_at.get(edge)
            tx = tx_at.get(edge)
            rx_accept = rx is not None and (self.last_rx is None or edge - self.last_rx >= STROBE_SPACING)
            idle = not rx_accept and (self.last_rx is None or edge - self.last_rx >= IDLE_CYCLES)

            # Check the start of receive idle against the writes
            if idle and self.last_rx is not None and edge == self.last_rx + IDLE_CYCLES:
                for write_edge in write_edges:
                    if write_edge <= edge < write_edge + WRITE_QUIET:
                        raise ModelError(f"receive idle starts at {edge} inside the window of the write at {write_edge}")

            # Apply crossed configurations
            while pending and pending[0][0] + WRITE_ARRIVAL <= edge and (rx_accept or idle):
                write_edge, config = pending.popleft()
                self.config = config
                self.applied.append((edge, write_edge, config))

            # Receive strobe
            if rx is not None:
                if rx_accept:
                    self._slot(edge, rx)
                    self.last_rx = edge
                else:
                    self.counters["rx_overrun"] += 1

            # Transmit strobe acceptance
            tx_accept = tx is not None and (self.last_tx is None or edge - self.last_tx >= STROBE_SPACING)
            if tx is not None and not tx_accept:
                self.counters["tx_overrun"] += 1
            if tx_accept:
                self.last_tx = edge

            # Write decision, then the new sample enters the queue
            full_before = len(self.queue) == QUEUE_DEPTH
            popped = self._decide(edge, idle)
            if self.drop_check == edge - 1:
                if popped:
                    self.ambiguous.append(("tx_dropped", edge - 1))
                self.drop_check = None
            if tx_accept:
                self._transmit(edge, tx, full_before)

            # Counter reads see every event up to this edge
            for index in read_at.get(edge, ()):
                self.reads.append((edge, index, self.counters[COUNTER_NAMES[index]] & 0xFFFFFFFF))

        if pending:
            raise ModelError(f"write at edge {pending[0][0]} never applied by the end edge")
        late = [word for word in self.rx_out + self.tx_out if word[0] > end_edge]
        if late:
            raise ModelError(f"output at edge {late[0][0]} after the end edge {end_edge}")
        if self.last_rx is not None and end_edge - self.last_rx < IDLE_CYCLES:
            raise ModelError("receive is not idle at the end edge")
        return self

    def _transmit(self, edge, sample, full_before):
        config = self.config
        if config.probe:
            symbol, self.lfsr = probe_symbol(self.lfsr)
            level = 1 << (11 - config.level)
            probe = (-level if symbol[0] else level, -level if symbol[1] else level)
        else:
            symbol = None
            probe = (0, 0)
        wide = (sample[0] + probe[0], sample[1] + probe[1])
        out = (saturate(wide[0], 12), saturate(wide[1], 12))
        for value in wide:
            if value > 2047:
                self.saturation["tx_high"] += 1
            elif value < -2048:
                self.saturation["tx_low"] += 1
        self.tx_out.append((edge + 1, out[0], out[1]))
        self.tx_symbols.append(symbol)

        # Queue or drop; a write at this edge frees no entry for the sample,
        # and a drop next to a write decision is flagged for the generator
        if full_before:
            self.counters["tx_dropped"] += 1
            self.drop_check = edge
        else:
            self.queue.append((edge + 2, out, symbol))

    def _decide(self, edge, idle):
        """Make the write decision of this edge; returns True if a queued sample was written."""
        if self.slot_start is not None and edge == self.slot_start + SLOT_WRITE_CYCLE:
            slot_write = True
        elif idle and (self.last_write is None or edge - self.last_write >= IDLE_WRITE_SPACING):
            slot_write = False
        else:
            return False

        if self.queue and self.queue[0][0] <= edge:
            _, sample, symbol = self.queue.popleft()
            self._write(edge, sample, symbol)
            self.zero_run = 0
            return True

        no_tx = self.last_tx is None or edge - self.last_tx >= IDLE_CYCLES
        spaced = slot_write or self.last_write is None or edge - self.last_write >= ZERO_WRITE_SPACING
        if no_tx and self.zero_run < ZERO_RUN_LIMIT and spaced:
            self._write(edge, (0, 0), None)
            self.zero_run += 1
        return False

    def _write(self, edge, sample, symbol):
        self.history.insert(0, sample)
        self.history.pop()
        self.symbols.insert(0, symbol)
        self.symbols.pop()
        self.last_write = edge
        self.estimate_d += 1
        self.writes.append((edge, sample, symbol))

    # Slot

    def _slot(self, edge, rx):
        config = self.config
        d = self.estimate_d
        held = self.estimate

        # Residual
        cancelled = config.cancel and held is not None and d <= 2
        if cancelled:
            wide = (rx[0] - held[0], rx[1] - held[1])
            residual = (saturate(wide[0], 12), saturate(wide[1], 12))
            for value in wide:
                if value > 2047:
                    self.saturation["residual_high"] += 1
                elif value < -2048:
                    self.saturation["residual_low"] += 1
            if residual != wide:
                self.counters["rx_saturated"] += 1
        else:
            residual = rx
        if config.cancel and not cancelled:
            self.counters["rx_uncancelled"] += 1
        self.rx_out.append((edge + 2, residual[0], residual[1]))

        # Sweep of the snapshot
        sum_i, sum_q = estimate_sum(self.tap_i, self.tap_q, self.history)
        for value in (sum_i, sum_q):
            rounded = (value + (1 << 13)) >> 14
            if rounded > 2047:
                self.saturation["estimate_high"] += 1
            elif rounded < -2048:
                self.saturation["estimate_low"] += 1
        new_estimate = estimate_value(sum_i, sum_q)

        # Tap update rows in maintenance
        if self.update is not None:
            lane, step = self.update
            self.update_steps.append((edge, lane, step, config.shift))
            for row in range(UPDATE_ROWS_PER_SLOT * step, UPDATE_ROWS_PER_SLOT * (step + 1)):
                self._update_row(TAPS_PER_LANE * lane + row, config.shift)
            step += 1
            self.update = None if step * UPDATE_ROWS_PER_SLOT == TAPS_PER_LANE else (lane, step)

        # Correlation and window
        correlated = False
        lane = self.window_lane
        if config.adapt:
            if cancelled and d >= 1:
                self._correlate(lane, d, residual)
                correlated = True
            else:
                self.counters["corr_skipped"] += 1
            self.window_count += 1
            if self.window_count >= 1 << config.window:
                if self.update is not None:
                    raise ModelError(f"window end at edge {edge} during a tap update")
                self.window_count = 0
                self.update = (lane, 0)
                self.window_lane = (lane + 1) % self.lanes
                self.counters["windows_done"] += 1
                self.window_ends.append((edge, lane))

        self.slots.append(SlotRecord(edge, rx, held, d, cancelled, residual, correlated, lane))
        self.estimate = new_estimate
        self.estimate_d = 0
        self.slot_start = edge

    def _correlate(self, lane, d, residual):
        e_i, e_q = residual
        base = TAPS_PER_LANE * lane
        for index in range(TAPS_PER_LANE):
            symbol = self.symbols[d + base + index]
            if symbol is None:
                continue
            s_i = -1 if symbol[0] else 1
            s_q = -1 if symbol[1] else 1
            address = base + index
            self.acc_i[address] += e_i * s_i + e_q * s_q
            self.acc_q[address] += e_q * s_i - e_i * s_q
            if not (-(1 << 31) <= self.acc_i[address] < 1 << 31 and -(1 << 31) <= self.acc_q[address] < 1 << 31):
                raise ModelError(f"accumulator {address} overflows 32 bits")

    def _update_row(self, address, shift):
        for taps, accumulators in ((self.tap_i, self.acc_i), (self.tap_q, self.acc_q)):
            wide = taps[address] + round_shift(accumulators[address], shift)
            if wide > 32767:
                self.saturation["tap_high"] += 1
            elif wide < -32768:
                self.saturation["tap_low"] += 1
            taps[address] = saturate(wide, 16)
            accumulators[address] = 0

    # Results

    def tap_words(self):
        return [tap_word(self.tap_i[address], self.tap_q[address]) for address in range(self.size)]

    def counter_words(self):
        return [self.counters[name] & 0xFFFFFFFF for name in COUNTER_NAMES]


def simulate(setup, events, end_edge, lanes=4):
    """Run one stimulus from edge 0 to end_edge; returns the finished model."""
    model = FbcModel(lanes)
    model.setup(setup)
    return model.run(events, end_edge)
