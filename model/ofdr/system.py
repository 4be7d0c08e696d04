from dataclasses import dataclass, field

from . import chan, jones, tracker
from .eigen import eigen
from .tables import signed

ADC_BITS = 14


@dataclass
class Sweep:
    status: str                                   # good, short or jump
    d: int = 0
    abort_pair: int = -1
    records: list = field(default_factory=list)   # points of u_chan0..3
    spectra: list = field(default_factory=list)   # 512 bins of u_chan0..3
    segments: list = field(default_factory=list)  # (T, Dm, ED) per segment
    results: list = field(default_factory=list)   # res_data per segment
    track: tracker.Track = None


# WINDOW TABLE

def window_coefficient(window_words, k):
    j = k if k < 512 else 1023 - k
    word = window_words[j >> 1]
    return (word >> 16) & 0xFFFF if j & 1 else word & 0xFFFF


# RECORDS

def record(samples, crossings, window_words, taps):
    """Resampled and windowed points of one detector for one state."""
    before, _ = tracker.window_span(taps)
    points = []
    for k, crossing in enumerate(crossings):
        oldest = crossing.pair - before
        y = chan.interpolate(samples[oldest:oldest + taps], crossing.mu, taps)
        points.append(chan.window(y, window_coefficient(window_words, k)))
    return points


def result_word(ret, pdl):
    assert 0 <= ret <= 0xFFFF and 0 <= pdl <= 0xFFFF
    return (ret << 16) | pdl


# WHOLE SWEEP

def sweep(data0, data1, phases, window_words, step, taps):
    """One sweep of 2,048 pairs to 512 result words, or the reason of the abort."""
    samples = [[signed(v, ADC_BITS) for v in data0], [signed(v, ADC_BITS) for v in data1]]
    track = tracker.track([p & 0xFFFF for p in phases], step, taps)
    result = Sweep(track.status, track.d, track.abort_pair, track=track)
    if track.status != "good":
        return result

    for state in range(2):
        for detector in range(2):
            result.records.append(record(samples[detector], track.records[state],
                                         window_words, taps))
    for points in result.records:
        spectrum, _, _ = chan.channel(points)
        result.spectra.append(spectrum)

    result.segments = jones.segments(result.spectra, track.d)
    for t, dm, ed in result.segments:
        ret, pdl = eigen(t, dm, ed)
        result.results.append(result_word(ret, pdl))
    return result
