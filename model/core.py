"""Frame-by-frame model of the equalizer core"""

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

DEFAULT_LAMBDA = 64881
DEFAULT_DELTA = 10592
CONTROL = 4


class EqualizerCore:
    """Consumes input beats in stream order and collects the output beats"""

    def __init__(self, keep_trace=False):
        self.keep_trace = keep_trace
        self.reset()

    def reset(self):
        self.coefficients = [0] * 128
        self.reference = 0
        self.hold = 0
        self.lam = DEFAULT_LAMBDA
        self.delta = DEFAULT_DELTA
        self.restart_request = False
        self.readback_pending = None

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

        self.outputs = []
        self.readbacks = []
        self.trace = []

    # input stream

    def beat(self, tdata, tuser, tlast):
        if tuser & CONTROL:
            self._control_beat(tdata, tlast)
        else:
            self._sample_beat(tdata, tuser & 3)

    def run(self, beats):
        for tdata, tuser, tlast in beats:
            self.beat(tdata, tuser, tlast)
        return self

    def _sample_beat(self, tdata, tag):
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
        if opcode not in (OPCODE_REFERENCE, OPCODE_HOLD, OPCODE_RESTART, OPCODE_READBACK):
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
        elif self.readback_pending is None:
            self.readback_pending = {"channel": argument & 3, "block": None}

    # frames and blocks

    def _run_frame(self, samples):
        n = self.frame
        block, position = divmod(n, 8)

        # a request stays pending until the equalization of its block starts
        pending = self.readback_pending
        if pending is not None and pending["block"] is not None and n == 8 * (pending["block"] + 2):
            self.readback_pending = None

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
            self._process_block(block)
            self.synthesis_input.pop(data_block, None)
            self._release_readbacks(block)

    def _sample_settings(self, block):
        pending = self.readback_pending
        readback = None
        if pending is not None and pending["block"] is None:
            pending["block"] = block
            readback = pending["channel"]
        self.block_settings[block] = {
            "reference": self.reference,
            "hold": self.hold,
            "lambda": self.lam,
            "delta": self.delta,
            "restart": self.restart_request,
            "readback": readback,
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
        self.previous_reference = reference

        equalized = [None] * 4
        equalized[reference] = list(spectra[reference])
        readback_weights = None
        if settings["readback"] == reference:
            readback_weights = [(UNITY_WEIGHT, ZERO)] * 16
        updates = []
        for slot in range(3):
            channel = (reference + 1 + slot) % 4
            if settings["readback"] == channel:
                readback_weights = [(pair["w0"], pair["w1"]) for pair in self.pairs[slot]]
            outputs = []
            for k in range(16):
                pair = self.pairs[slot][k]
                x_now = spectra[channel][k]
                output, error = equalize(pair["w0"], pair["w1"], x_now, pair["history"],
                                         spectra[reference][k])
                outputs.append(output)
                if k % 4 == block % 4 and not settings["hold"]:
                    step = rls_step(pair["P"], (pair["w0"], pair["w1"]), x_now,
                                    pair["history"], error, settings["lambda"],
                                    settings["delta"])
                    pair["P"] = step["P"]
                    pair["w0"], pair["w1"] = step["w"]
                    updates.append((channel, k, step))
                pair["history"] = x_now
            equalized[channel] = outputs

        if readback_weights is not None:
            channel = settings["readback"]
            header = (0x06 << 24) | (channel << 16) | (block & 0xFFFF)
            words = [header]
            for w0, w1 in readback_weights:
                words.append(pack(w0))
                words.append(pack(w1))
            packet = [(word, 4 | channel, 1 if index == 32 else 0)
                      for index, word in enumerate(words)]
            self.waiting_readbacks.append((block + 2, packet))

        self.synthesis_input[block] = [fft16(equalized[channel], inverse=True)
                                       for channel in range(4)]
        if self.keep_trace:
            self.trace.append({"block": block, "settings": settings, "restarted": restarted,
                               "spectra": spectra, "equalized": equalized, "updates": updates})

    def _release_readbacks(self, block):
        # the packet leaves during the equalization of its data block, two blocks later
        remaining = []
        for release_block, packet in self.waiting_readbacks:
            if release_block <= block:
                self.readbacks.append(packet)
            else:
                remaining.append((release_block, packet))
        self.waiting_readbacks = remaining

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


def restart_packet():
    return [(OPCODE_RESTART << 24, CONTROL, 1)]


def readback_packet(channel):
    return [((OPCODE_READBACK << 24) | (channel & 3), CONTROL, 1)]


def forgetting_values(lam_real):
    """lambda in UQ0.16 and delta = 1/lambda - 1 in UQ0.20"""
    lam = int(round(lam_real * 65536))
    delta = int(round((1 / lam_real - 1) * (1 << 20)))
    return lam, delta
