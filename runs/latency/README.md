# Beam sample latency

## At 3aa5820

`make test` on a clean checkout of 3aa5820 ran the 29 cases of `tests/cases/`
in their variants, and all 57 runs passed. The worst run of each variant is
listed below.

| Beams | Worst latency | Case |
|---|---|---|
| 128 | 110.7 us | `reset_link_register` |
| 256 | 128.3 us | `crc_clock_stop` |

The full SDRAM capture and replay run of the release at 3aa5820 had a worst
of 95.1 us (128 beams). The checker does not time replay packets.

## At 0bef77f

`make sim` at 0bef77f ran the 16 cases of `tests/cases/` in both variants,
and all 32 runs passed. The checker times every beam packet from the end of
the newest frame of its first sample, as sent by the front-end model, to the
end of the packet at the RGMII pins of the PHY model, and prints the worst of
each run. The worst run of each variant is listed below against the limit of
1 ms.

| Beams | K | Worst latency | Case | Typical worst of a case | Architecture figure |
|---|---|---|---|---|---|
| 128 | 4 | 100.4 us | `weight_load` | 95.1 us | 132 us |
| 256 | 2 | 128.3 us | `crc_clock_stop` | 65.8 us | 101 us |

The architecture figure counts from the last element sample and includes a
frame already on the wire, so it is an upper estimate for a link that
delivers every frame. The 256-beam worst case is the last packet before the
50 us clock stop of that case. Its second sample could only be decided when
frames returned, so the stop adds to the latency of its first sample. A stop
longer than 32 frame times flags the ping instead (case `outage_silent`), which
bounds this delay. The front end's own latency is not included. No full-length
run at the stated rates was made for these figures.
