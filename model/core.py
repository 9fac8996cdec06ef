"""Frame-by-frame model of the equalizer core"""

import heapq

from .datapath import (
    P_INIT, UNITY_WEIGHT, ZERO, accumulate, analysis_branch, equalize, fft16,
    initial_pair, modulate, rls_step, synthesis_index, synthesis_term,
)
from .fixed_point import pack, signed, unpack

OPCODE_COEFFICIENTS = 0x01
OPCODE_FORGETTING = 0x02
OPCODE_REFERENCE = 0x03
OPCODE_HOLD = 0x04
OPCODE_RESTART = 0x05
OPCODE_READBACK = 0x06
OPCODE_CHANNEL_HOLD = 0x08

DEFAULT_LAMBDA = 64881
DEFAULT_DELTA = 10592
CONTROL = 4

# RLS write-back schedule, in active cycles of a block, by lane count
RLS_FIRST_READ = {2: 15, 4: 9}
RLS_WRITE_W0 = 25
RLS_WRITE_W1 = 30
STALL_FLAG = 1 << 23


class EqualizerCore:
    """Consumes input beats in stream order and collects the output beats"""

    def __init__(self, keep_trace=False, lanes=2):
        self.keep_trace = keep_trace
        self.lanes = lanes
        self.frame_cycles = 128 // lanes
        self.block_cycles = 8 * self.frame_cycles
        self.reset()

    def reset(self):
        self.coefficients = [0] * 128
        self.reference = 0
        self.hold = 0
        self.channel_hold = 0
        self.lam = DEFAULT_LAMBDA
        self.delta = DEFAULT_DELTA
        self.restart_request = False

        # readback requests by stage, as the sequencer holds them
        self.readback_config = None
        self.readback_current = None
        self.readback_previous = None
        self.readback_served = None
        self.stalled = False

        self.packet_open = False
        self.packet_opcode = 0
        self.packet_words = []
        self.coefficient_address = 0

        self.expected_channel = 0
        self.partial_set = []

        self.frame = 0
        self.history = [[] for _ in range(4)]
        self.branches = {}
        self.synthesis_input = {}
        self.accumulators = [[ZERO] * 128 for _ in range(4)]
        self.pairs = [[initial_pair() for _ in range(16)] for _ in range(3)]
        self.previous_reference = 0
        self.block_settings = {}
        self.waiting_readbacks = []

        # weights memory as the RLS write-backs leave it, behind the frames by two blocks
        self.memory_w0 = [[UNITY_WEIGHT] * 16 for _ in range(3)]
        self.memory_w1 = [[ZERO] * 16 for _ in range(3)]
        self.memory_valid = [[False] * 16 for _ in range(3)]
        self.memory_events = []
        self.event_count = 0
        self.block_references = {}

        self.outputs = []
        self.readbacks = []
        self.trace = []

    # input stream

    def beat(self, tdata, tuser, tlast):
        if tuser & CONTROL:
            self._control_beat(tdata, tlast)
        else:
            self._sample_beat(tdata, tuser & 3)

    def reset_marker(self):
        """The marker that the FIFO delivers after a front-end reset"""
        # an open packet is closed without being applied, but its coefficient beats stay written
        self.packet_open = False
        self.packet_words = []
        self.partial_set = []
        self.expected_channel = 0

    def run(self, beats):
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)
        return self

    def _sample_beat(self, tdata, tag):
        self.stalled = False

        # a beat out of order ends the partial set and only tag 0 starts a new one
        if tag != self.expected_channel:
            self.partial_set = []
            self.expected_channel = 0
            if tag != 0:
                return
        self.partial_set.append(unpack(tdata))
        self.expected_channel += 1
        if self.expected_channel == 4:
            samples = self.partial_set
            self.partial_set = []
            self.expected_channel = 0
            self._run_frame(samples)

    def _control_beat(self, tdata, tlast):
        if not self.packet_open:
            self.packet_open = True
            self.packet_opcode = (tdata >> 24) & 0xFF
            self.packet_words = []
            if self.packet_opcode == OPCODE_COEFFICIENTS:
                self.coefficient_address = tdata & 0x7F
        elif self.packet_opcode == OPCODE_COEFFICIENTS:
            # every coefficient beat is written as it arrives
            self.coefficients[self.coefficient_address] = signed(tdata, 16)
            self.coefficient_address = (self.coefficient_address + 1) % 128
        self.packet_words.append(tdata)
        if tlast:
            self.packet_open = False
            self._apply_packet()

    def _apply_packet(self):
        opcode = self.packet_opcode
        words = self.packet_words
        if opcode == OPCODE_FORGETTING:
            if len(words) == 2:
                self.lam = words[0] & 0xFFFF
                self.delta = words[1] & 0x3FFFF
            return
        if opcode not in (OPCODE_REFERENCE, OPCODE_HOLD, OPCODE_RESTART, OPCODE_READBACK,
                          OPCODE_CHANNEL_HOLD):
            return
        if len(words) != 1:
            return
        argument = words[0]
        if opcode == OPCODE_REFERENCE:
            self.reference = argument & 3
        elif opcode == OPCODE_HOLD:
            self.hold = argument & 1
        elif opcode == OPCODE_RESTART:
            self.restart_request = True
        elif opcode == OPCODE_CHANNEL_HOLD:
            self.channel_hold = argument & 0xF
        elif self.stalled:
            self._answer_in_stall({"channel": argument & 3, "block": None})
        elif self.readback_pending is None:
            # a request that finds another one pending is ignored
            self.readback_config = {"channel": argument & 3, "block": None}

    # frames and blocks

    def _run_frame(self, samples):
        n = self.frame
        block, position = divmod(n, 8)

        if position == 0:
            self._sample_settings(block)

        # analysis branches of data block T
        branches = self.branches.setdefault(block, [[None] * 16 for _ in range(4)])
        for channel in range(4):
            for branch in (15 - 2 * position, 14 - 2 * position):
                branches[channel][branch] = analysis_branch(
                    self.coefficients, self.history[channel], block, branch)

        # synthesis of data block T - 4
        data_block = block - 4
        spectrum = self.synthesis_input.get(data_block)
        outputs = []
        for channel in range(4):
            line = self.accumulators[channel]
            if spectrum is not None:
                u = spectrum[channel]
                for q in (position, position + 8):
                    value = u[synthesis_index(q, data_block)]
                    for l in range(8):
                        address = (8 * data_block + q + 16 * l) % 128
                        term = synthesis_term(self.coefficients[q + 16 * l], value)
                        line[address] = accumulate(line[address], term)
            address = (8 * data_block + position) % 128
            outputs.append(line[address])
            line[address] = ZERO
        for channel, value in enumerate(outputs):
            self.outputs.append((pack(value), channel, 1 if channel == 3 else 0))

        for channel in range(4):
            self.history[channel].append(samples[channel])
        self.frame += 1

        if position == 7:
            self._apply_memory_events(self.frame * self.frame_cycles)
            self._process_block(block)
            self.synthesis_input.pop(data_block, None)
            self._release_readbacks(block)

    def _sample_settings(self, block):
        # move the readback requests on by one stage
        busy = self.readback_current is not None or self.readback_previous is not None
        self.readback_served = self.readback_previous
        self.readback_previous = self.readback_current
        self.readback_current = None
        if self.readback_config is not None and not busy:
            self.readback_current = self.readback_config
            self.readback_current["block"] = block
        self.readback_config = None
        request = self.readback_current
        readback = None if request is None else request["channel"]

        self.block_settings[block] = {
            "reference": self.reference,
            "hold": self.hold,
            "channel_hold": self.channel_hold,
            "lambda": self.lam,
            "delta": self.delta,
            "restart": self.restart_request,
            "readback": readback,
            "readback_request": request,
        }
        self.restart_request = False

    def _process_block(self, block):
        settings = self.block_settings.pop(block)
        reference = settings["reference"]
        branches = self.branches.pop(block)
        spectra = [modulate(fft16(branches[channel]), block) for channel in range(4)]

        # restart or reference change
        restarted = settings["restart"] or reference != self.previous_reference
        if restarted:
            self.pairs = [[initial_pair() for _ in range(16)] for _ in range(3)]
            self._schedule(block, 0, ("restart", block))
        self.previous_reference = reference
        self.block_references[block] = reference
        self.block_references.pop(block - 8, None)

        equalized = [None] * 4
        equalized[reference] = list(spectra[reference])
        readback_weights = None
        if settings["readback"] == reference:
            readback_weights = [(UNITY_WEIGHT, ZERO)] * 16
        updates = []
        held_channels = []
        bits = settings["channel_hold"]
        for slot in range(3):
            channel = (reference + 1 + slot) % 4

            # the reference's bit holds every pair, as the hold setting does
            held = settings["hold"] or (bits >> reference) & 1 or (bits >> channel) & 1
            if held:
                held_channels.append(channel)
            if settings["readback"] == channel:
                readback_weights = [(pair["w0"], pair["w1"]) for pair in self.pairs[slot]]
            outputs = []
            for k in range(16):
                pair = self.pairs[slot][k]
                x_now = spectra[channel][k]
                output, error = equalize(pair["w0"], pair["w1"], x_now, pair["history"],
                                         spectra[reference][k])
                outputs.append(output)
                if k % 4 == block % 4 and not held:
                    step = rls_step(pair["P"], (pair["w0"], pair["w1"]), x_now,
                                    pair["history"], error, settings["lambda"],
                                    settings["delta"])
                    pair["P"] = step["P"]
                    pair["w0"], pair["w1"] = step["w"]
                    updates.append((channel, k, step))
                    if not step["skipped"]:
                        self._schedule_update(block, slot, k, step["w"])
                pair["history"] = x_now
            equalized[channel] = outputs

        request = settings["readback_request"]
        if readback_weights is not None and not request.get("retired"):
            channel = settings["readback"]
            header = (0x06 << 24) | (channel << 16) | (block & 0xFFFF)
            words = [header]
            for w0, w1 in readback_weights:
                words.append(pack(w0))
                words.append(pack(w1))
            packet = [(word, 4 | channel, 1 if index == 32 else 0)
                      for index, word in enumerate(words)]
            self.waiting_readbacks.append((block + 2, packet, settings["readback_request"]))

        self.synthesis_input[block] = [fft16(equalized[channel], inverse=True)
                                       for channel in range(4)]
        if self.keep_trace:
            self.trace.append({"block": block, "settings": settings, "restarted": restarted,
                               "spectra": spectra, "equalized": equalized, "updates": updates,
                               "held": held_channels})

    def _release_readbacks(self, block):
        # the packet leaves during the equalization of its data block, two blocks later
        remaining = []
        for entry in self.waiting_readbacks:
            if entry[0] <= block:
                self.readbacks.append(entry[1])
            else:
                remaining.append(entry)
        self.waiting_readbacks = remaining

    # readback during an input stall

    @property
    def readback_pending(self):
        """The request taken or decoded and not yet served, as before any stall"""
        for request in (self.readback_previous, self.readback_current, self.readback_config):
            if request is not None:
                return request
        return None

    def stall(self):
        """The input has been starved for the stall time, from this point of the stream

        Every pending request is answered at once with a stall packet, oldest
        first, and retired. A request decoded before the next sample beat is
        answered as it arrives, so a stimulus must leave each packet time to
        leave before the next request.
        """
        pending = []
        block_running = self.frame % 8 != 0
        if block_running and self.readback_served is not None:
            pending.append(self.readback_served)
        for request in (self.readback_previous, self.readback_current, self.readback_config):
            if request is not None:
                pending.append(request)
        if not pending:
            return
        self.stalled = True
        for request in pending:
            self._answer_in_stall(request)

    def _answer_in_stall(self, request):
        # retire the request wherever it sits, with any normal packet already computed for it
        request["retired"] = True
        self.waiting_readbacks = [entry for entry in self.waiting_readbacks if entry[2] is not request]
        if request is self.readback_served:
            self.readback_served = None
        if request is self.readback_previous:
            self.readback_previous = None
        if request is self.readback_current:
            self.readback_current = None
        if request is self.readback_config:
            self.readback_config = None
        self.readbacks.append(self.stall_packet(request["channel"]))

    def stall_packet(self, channel):
        """Stall packet of one channel from the weights memory as the frames so far leave it"""
        frames = self.frame % 8
        eq_block = -(-self.frame // 8) - 3
        self._apply_memory_events(self.frame * self.frame_cycles)
        reference = self.block_references.get(eq_block, 0)
        header = (0x06 << 24) | STALL_FLAG | (frames << 18) | (channel << 16) | (eq_block & 0xFFFF)
        words = [header]
        slot = (channel - reference - 1) % 4
        for k in range(16):
            if channel == reference or not self.memory_valid[slot][k]:
                weights = (UNITY_WEIGHT, ZERO)
            else:
                weights = (self.memory_w0[slot][k], self.memory_w1[slot][k])
            words.extend(pack(value) for value in weights)
        return [(word, 4 | channel, 1 if index == 32 else 0) for index, word in enumerate(words)]

    def _schedule(self, block, cycle, event):
        # data block m is equalized and updated in time block m + 2
        time = (block + 2) * self.block_cycles + cycle
        heapq.heappush(self.memory_events, (time, self.event_count, event))
        self.event_count += 1

    def _schedule_update(self, block, slot, subband, weights):
        index = 3 * (subband // 4) + slot
        read = RLS_FIRST_READ[self.lanes] + index * (self.block_cycles // 12)
        self._schedule(block, read + RLS_WRITE_W0, ("w0", block, slot, subband, weights[0]))
        self._schedule(block, read + RLS_WRITE_W1, ("w1", block, slot, subband, weights[1]))

    def _apply_memory_events(self, until):
        # write-backs and restarts in active cycles before the given one
        while self.memory_events and self.memory_events[0][0] < until:
            _, _, event = heapq.heappop(self.memory_events)
            if event[0] == "restart":
                # a restart drops the write-backs of earlier blocks still in flight
                self.memory_valid = [[False] * 16 for _ in range(3)]
                self.memory_events = [entry for entry in self.memory_events
                                      if entry[2][0] == "restart" or entry[2][1] >= event[1]]
                heapq.heapify(self.memory_events)
            elif event[0] == "w0":
                _, _, slot, subband, value = event
                self.memory_w0[slot][subband] = value
                self.memory_valid[slot][subband] = True
            else:
                _, _, slot, subband, value = event
                self.memory_w1[slot][subband] = value

    # inspection

    def pair_state(self, channel, reference=None):
        if reference is None:
            reference = self.previous_reference
        slot = (channel - reference - 1) % 4
        return self.pairs[slot]

    def output_sets(self):
        beats = self.outputs
        return [[unpack(beats[4 * n + c][0]) for c in range(4)] for n in range(len(beats) // 4)]


def sample_beats(samples):
    """Four beats of one sample set"""
    return [(pack(value), channel, 0) for channel, value in enumerate(samples)]


def coefficient_packet(coefficients, start=0):
    beats = [((OPCODE_COEFFICIENTS << 24) | (start & 0x7F), CONTROL, 0)]
    for value in coefficients:
        beats.append((value & 0xFFFF, CONTROL, 0))
    tdata, tuser, _ = beats[-1]
    beats[-1] = (tdata, tuser, 1)
    return beats


def forgetting_packet(lam, delta):
    return [((OPCODE_FORGETTING << 24) | (lam & 0xFFFF), CONTROL, 0),
            (delta & 0x3FFFF, CONTROL, 1)]


def reference_packet(channel):
    return [((OPCODE_REFERENCE << 24) | (channel & 3), CONTROL, 1)]


def hold_packet(hold):
    return [((OPCODE_HOLD << 24) | (hold & 1), CONTROL, 1)]


def channel_hold_packet(bits):
    return [((OPCODE_CHANNEL_HOLD << 24) | (bits & 0xF), CONTROL, 1)]


def restart_packet():
    return [(OPCODE_RESTART << 24, CONTROL, 1)]


def readback_packet(channel):
    return [((OPCODE_READBACK << 24) | (channel & 3), CONTROL, 1)]


def forgetting_values(lam_real):
    """lambda in UQ0.16 and delta = 1/lambda - 1 in UQ0.20"""
    lam = int(round(lam_real * 65536))
    delta = int(round((1 / lam_real - 1) * (1 << 20)))
    return lam, delta
