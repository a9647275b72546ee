"""A request's iterations from intake to its hit record."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iteration
from fp32 import HALF, POSITIVE_ZERO

START_U = HALF
START_T = POSITIVE_ZERO
RECORD_BITS = 103


def request_words(beat0, beat1):
    """The 16 words of a request, word 0 in bits 31:0 of beat 0."""
    return ([(beat0 >> (32 * n)) & 0xFFFFFFFF for n in range(8)]
            + [(beat1 >> (32 * n)) & 0xFFFFFFFF for n in range(8)])


def request_beats(words):
    beat0 = 0
    beat1 = 0
    for n in range(8):
        beat0 |= (words[n] & 0xFFFFFFFF) << (32 * n)
        beat1 |= (words[n + 8] & 0xFFFFFFFF) << (32 * n)
    return beat0, beat1


def run_request(beat0, beat1, tolerance, states=None):
    """Return (hit record, iterations) for one request.

    The record is bits 102:0 of the final state word with 127:103 zero, so the
    slot and bank that the top picks do not change it.
    """
    words = request_words(beat0, beat1)
    state = iteration.make_state(words[14], START_T, START_U)
    while True:
        state = iteration.iterate(words, state, tolerance)
        if states is not None:
            states.append(state)
        fields = iteration.unpack_state(state)
        if fields["status"] != iteration.RUNNING:
            return state & ((1 << RECORD_BITS) - 1), fields["count"]
