# =============================================================================
# timing.py : output periods, pings and flagging
# =============================================================================

import numpy as np

HISTORY_FRAMES = 31
GOOD_FRAMES = 64
MARKER_TIMEOUT = 64
RANGE_SAMPLES = 4096


def output_periods(markers):
    """Newest frame, latest marker and range index of every output formed.

    Frames are in delivery order. The last frame is never decided, because
    the decision waits for the next frame. Before the first marker the
    latest marker is -1 and the range index is counted from frame 0.
    """
    markers = np.asarray(markers, dtype=bool)
    count = len(markers)
    latest = np.full(count, -1, dtype=np.int64)
    last = -1
    for n in range(count):
        if markers[n]:
            last = n
        latest[n] = last
    newest = np.arange(count - 1)
    base = np.where(latest[:-1] >= 0, latest[:-1], 0)
    formed = ~markers[1:] & ((newest - base) % 2 == 0)
    newest = newest[formed]
    return newest, latest[newest], (newest - base[newest]) // 2


def ping_outputs(marker, next_marker):
    """Range indices and newest frames of a ping from marker to next_marker."""
    count = (next_marker - marker) // 2
    ranges = np.arange(count, dtype=np.int64)
    return ranges, marker + 2 * ranges


def descriptors(markers, loss, missing=(), range_samples=RANGE_SAMPLES, outages=()):
    """Nominal period descriptors for a delivered frame stream.

    loss[n] is true when a loss event came before delivered frame n (header
    bit 15). The output of frame n is decided when frame n + 1 arrives, so it
    is flagged by any loss from 64 frames before its marker up to frame n + 1.
    A marker-missing event registered at frame k (listed in missing, with
    loss[k] set) starts a flagged ping without data at the next output. An
    outage listed at frame k starts an empty ping before frame k arrives,
    which owns the outputs decided from frame k on (marked empty).
    """
    loss = np.asarray(loss, dtype=bool)
    events = sorted(missing)
    newest, latest, ranges = output_periods(markers)
    result = []
    ping = -1
    flagged = False
    checked = 0
    pseudo = None
    cuts = sorted(outages)
    empty = False
    for n, m, c in zip(newest.tolist(), latest.tolist(), ranges.tolist()):
        while cuts and cuts[0] <= n + 1:
            cuts.pop(0)
            ping += 1
            pseudo = n
            flagged = empty = True
        if c == 0 and m >= 0:
            ping += 1
            pseudo = None
            empty = False
            flagged = bool(loss[max(0, m - GOOD_FRAMES):n + 2].any())
        else:
            flagged = flagged or bool(loss[checked:n + 2].any())
        checked = n + 2
        if pseudo is not None:
            c = (n - pseudo) // 2
        started = m >= 0 or pseudo is not None
        in_ping = started and c < range_samples
        result.append(dict(frame=n, range=c, ping=max(ping, 0) & 0xFFFF, in_ping=in_ping,
                           ping_start=in_ping and c == 0, flagged=flagged))
        if empty:
            result[-1]["empty"] = True

        # marker missing: the next output starts a flagged ping without data
        if events and events[0] <= n + 1:
            events = [k for k in events if k > n + 1]
            ping += 1
            pseudo = n + 2
            flagged = True
    return result
