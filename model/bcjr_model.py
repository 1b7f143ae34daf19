"""Bit-exact reference model of the siena-bcjr detector."""

import numpy as np

WINDOW = 64
WARMUP = 32
MODULUS = 4096
HALF = MODULUS // 2
CLIP = 127
RANGE = 2 * CLIP


class BoundError(Exception):
    pass


def saturate(value, limit):
    return np.clip(value, -limit, limit)


def signed12(value):
    return (value + HALF) % MODULUS - HALF


class Trellis:
    def __init__(self, states):
        if states not in (8, 16):
            raise ValueError("states must be 8 or 16")
        self.states = states
        self.memory = states.bit_length() - 1
        state = np.arange(states)

        # past symbols of each state, x_l(s) for l = 1..M
        self.symbols = 1 - 2 * ((state[:, None] >> np.arange(self.memory)) & 1)

        # forward: target t from t >> 1 and (t >> 1) + STATES/2 with u = t & 1
        low = state >> 1
        self.forward_source = np.stack([low, low + states // 2], axis=1)
        self.forward_sign = np.repeat((1 - 2 * (state & 1))[:, None], 2, axis=1)

        # backward: state s to next(s, 0) and next(s, 1)
        self.next = np.stack([(2 * state) % states, (2 * state + 1) % states], axis=1)
        self.backward_branch = np.repeat(state[:, None], 2, axis=1)
        self.backward_sign = np.array([1, -1])

    def branch_magnitudes(self, samples, priors, scale, taps):
        isi = self.symbols @ np.asarray(taps[:self.memory], dtype=np.int64)
        product = scale * (np.asarray(samples, dtype=np.int64)[..., None] - isi)
        return saturate((product >> 4) + np.asarray(priors, dtype=np.int64)[..., None], CLIP)

    def acs(self, metric, plain, magnitude, source, branch, sign, bound):
        # The plain metrics run beside the 12-bit ones only to prove that
        # every modulo compare is decided right and the spread bound holds.
        gamma = sign * magnitude[:, branch]
        candidate = (metric[:, source] + gamma) % MODULUS
        candidate_plain = plain[:, source] + gamma

        first = (candidate[..., 0] - candidate[..., 1]) % MODULUS < HALF
        result = np.where(first, candidate[..., 0], candidate[..., 1])
        result_plain = candidate_plain.max(axis=2)

        if np.any(result != result_plain % MODULUS):
            raise BoundError("modulo compare chose a different winner than the plain one")
        spread = result_plain.max(axis=1) - result_plain.min(axis=1)
        if np.any(spread > bound):
            raise BoundError(f"metric spread {spread.max()} over its bound")
        return result, result_plain

    def bound(self, start, steps):
        return np.minimum(start + steps, self.memory) * RANGE

    def relative(self, metric, plain):
        value = signed12(metric - metric[:, :1])
        if np.any(value != plain - plain[:, :1]):
            raise BoundError("metric relative to state 0 does not fit 12 bits")
        return value

    def frame(self, samples, priors, scale, taps):
        """Return the extrinsic LLRs of one frame, one per sample."""
        windows = len(samples) // WINDOW
        if windows < 1 or windows * WINDOW != len(samples):
            raise ValueError("a frame is a whole number of 64-step windows")
        shape = (windows, WINDOW)
        magnitude = self.branch_magnitudes(np.reshape(samples, shape), np.reshape(priors, shape), scale, taps)
        prior = np.reshape(np.asarray(priors, dtype=np.int64), shape)
        zeros = np.zeros((windows, self.states), dtype=np.int64)

        # forward recursion
        alpha = [(zeros, zeros)]
        start = np.zeros(windows, dtype=np.int64)
        for step in range(WINDOW - 1):
            metric, plain = alpha[-1]
            alpha.append(self.acs(metric, plain, magnitude[:, step], self.forward_source,
                                  self.forward_source, self.forward_sign, self.bound(start, step + 1)))

        # warm-up over the first half of the next window
        metric = plain = zeros[1:]
        start = np.zeros(windows - 1, dtype=np.int64)
        for count, step in enumerate(reversed(range(WARMUP))):
            metric, plain = self.acs(metric, plain, magnitude[1:, step], self.next,
                                     self.backward_branch, self.backward_sign, self.bound(start, count + 1))
        metric = np.concatenate([metric, zeros[:1]])
        plain = np.concatenate([plain, zeros[:1]])

        # backward recursion and LLR, the last window from zero metrics
        start = np.full(windows, self.memory)
        start[-1] = 0
        extrinsic = np.zeros(shape, dtype=np.int64)
        for count, step in enumerate(reversed(range(WINDOW))):
            a = self.relative(*alpha[step])
            b = self.relative(metric, plain)
            branch = magnitude[:, step]
            zero = a + branch + b[:, self.next[:, 0]]
            one = a - branch + b[:, self.next[:, 1]]
            if max(np.abs(zero).max(), np.abs(one).max()) > 2 * self.memory * RANGE + CLIP:
                raise BoundError("LLR sum over its bound")
            llr = zero.max(axis=1) - one.max(axis=1)
            extrinsic[:, step] = saturate((llr >> 1) - prior[:, step], CLIP)
            if step > 0:
                metric, plain = self.acs(metric, plain, branch, self.next, self.backward_branch,
                                         self.backward_sign, self.bound(start, count + 1))

        return extrinsic.reshape(-1).tolist()


def frame_llrs(samples, priors, scale, taps, states=16):
    """Extrinsic LLRs of one frame: samples and priors per step, scale c, taps g[1..4]."""
    return Trellis(states).frame(samples, priors, scale, taps)
