# Ping flagged after its last output at the end of a run

Case `eye_training` drives lanes 1 and 4 575 bits behind lane 0. When the
front end stops after frame 329, lane 0 finds the sync word of frame 330
missing about 2 us before the lagging lanes deliver frame 329, so the link
raises sync-missing loss events ahead of the last header. The last header
then flags ping 1 (marker 201) after its output 63. No later header forms
output 64, which would have carried the flag to the packet builder, and the
silent-link hand-over was kept back because the ping was already flagged. The
ping sent no status packet before the run ended, 300 us after the last frame.

Lines of the 128-beam trace at 5294887 (`make SIM_TRACE=1`, ping timing and
link receiver of the shell):

```
2578286.371 ns  lane_sync_missing = 00001
2578356.677 ns  link_rx.loss_cause = 000100        sync missing
2578394.878 ns  lane_sync_missing = 01000
2580323.365 ns  ping_timing.header_valid = 1        frame 329
2580336.928 ns  ping_timing.flagged = 1
2830323.365 ns  ping_timing.silence = 1             no hand-over
```

Ping timing now records whether the flag of the ping in progress has reached
the packet builder, through a flagged output in the ping, an earlier
hand-over or the status of an empty ping, and the silence hands over the next
output of every ping whose flag has not. The packet builder already drops a
second flagged output of a ping whose status it has queued. The rule of the
specification, section 5.2, is unchanged, and its text now names this case.

The case was run with the RTL of 5294887 (before) and of b0b1cfb (after),
and both runs were judged by the same checker. The status packet time is
taken from the end of the newest frame of output 63.

| Run | Beams | Ping 1 status range | Status packet after | Checker |
|---|---|---|---|---|
| 5294887 | 128 | none | - | 2 passed, 1 failed |
| 5294887 | 256 | none | - | 2 passed, 1 failed |
| b0b1cfb | 128 | 64 | 266.5 us | 3 passed, 0 failed |
| b0b1cfb | 256 | 64 | 266.5 us | 3 passed, 0 failed |

The conditioning unit case gained two pings that are flagged by their last
header before the link falls silent, one by the header's loss bit and one by
a link loss event ahead of it. The unit check fails on the RTL of 5294887
(`FAIL outage status: 10 expected, 8 seen`) and passes at b0b1cfb.

All top-level cases at b0b1cfb (`make sim`, both variants) gave 52 passed
and 5 failed. The five failures are SDRAM readout cases (`sdram_readout` in
both variants, `sdram_reset` in both variants, `sdram_flood` with 256 beams),
in which no readout packet leaves. They fail with the same lines on the RTL of
5294887 and do not involve ping timing.

Lane skew at the end of a run was not combined with a range limit or with
imaging disabled at the top level.
