# Silent link in the middle of a ping

Case `outage_silent` stops the forwarded clock for 1.5 ms at frame slot 190,
in the middle of a ping that started at marker 101, while no trigger waits.
Before the change, ping timing flagged nothing until frames returned, so the
open packet of the ping waited through the outage. Frames returned after
about 1.5 ms, the next output was flagged and the ping status packet left
1,569.6 us after the newest frame of the last output formed, against the
1 ms limit of the specification, section 8.

Ping timing now flags the ping in progress after 18,432 cycles without a
frame header and hands its next output, flagged, to the packet builder,
which discards the open packet and queues the ping status packet.

The case was run with the RTL of 71d6e82 (before) and of 0bef77f (after),
128 and 256 beams, and both runs were judged by the checker of 0bef77f. The
status packet times below are from the end of the newest frame of the last
output before the flag. Before the change that is output 44, whose frame was
the last one before the outage and which was formed only when the link
returned.

| Run | Beams | Status range | Status packet after | Checker |
|---|---|---|---|---|
| 71d6e82 | 128 | 45 | 1,569.6 us | 1 passed, 2 failed |
| 71d6e82 | 256 | 45 | 1,569.8 us | 1 passed, 2 failed |
| 0bef77f | 128 | 44 | 266.5 us | 3 passed, 0 failed |
| 0bef77f | 256 | 44 | 266.5 us | 3 passed, 0 failed |

The failing lines of the run at 71d6e82, 128 beams:

```
ping 0 marker 101: FAIL status packet leaves 1569.6 us after the newest frame of output 44
ping 2 marker 349: FAIL no status packet for a flagged ping; packet at range 0 not expected; ...
```

Ping 2 is the last ping of the run, which the silence at the end of the run
flags in the new design and not in the old one. An outage that begins with a
trigger waiting was not run at the top level.
