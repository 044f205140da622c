# Register replies and packet counts at the top level

The top-level checker was given the rules of the shell completion for
register access and packet counting (Bit-Exact Model, sections 7.2 and 7.3):
a repeat store of four sessions with the least recently used replaced, every
RESET write answered with its reset after the reply, no request taken before
that reset, and PACKETS_SENT and PACKETS_DROPPED judged against the frames
that the PHY model saw. The testbench gained Ethernet PLL unlocks aimed at
the FCS end of the next frame. Four cases were added or changed for them:
`register_sessions`, `reset_bits` (256 beams only), `reset_eth_tx_fcs` and
the RESET timing of `reset_eth_tx_register`.

Each case was run with the testbench and checker of 760d126 on two RTL
trees: that of a9837f5, before the shell completion, and that of 0a01e8f,
which holds the counting fix of 74aed05 and the new register access. The
lines below are from the check logs of the runs on a9837f5.

```
counts: host 1 register: FAIL PACKETS_SENT 40, expected 39                        reset_eth_tx_fcs, 256
counts: host 1 register: FAIL PACKETS_DROPPED 2, expected 3; PACKETS_SENT 18, expected 17   128
host 4 repeat: FAIL operation 0 at 0x0004: status 0 data 0x000003ec, expected status 0 data 0x00003200
stream: FAIL host 1 register: rst_eth_tx at 1876.073 us starts 1.760 us before its reply has left
check: FAIL the clk_eth_tx reset by host 7 register and the clk_eth_tx reset by host 7 register are less than 1 ms apart
```

On a9837f5 the frame cut 24 ns before its FCS end was counted as sent, a
retry of a kept session was executed again whenever another session came in
between, and the reset of a RESET write of bit 2 came 1.76 us before its
reply. In `reset_bits` the retry of the bit 2 write was executed again and
reset `clk_eth_tx` a second time, 47 us after the first, which the checker
refuses as two resets less than 1 ms apart.

| Case | Beams | a9837f5 | 0a01e8f | Run time at 0a01e8f |
|---|---|---|---|---|
| `reset_eth_tx_fcs` | 128 | 8 passed, 3 failed | 11 passed, 0 failed | 11 s |
| `reset_eth_tx_fcs` | 256 | 10 passed, 3 failed | 13 passed, 0 failed | 11 s |
| `register_sessions` | 128 | 10 passed, 7 failed | 17 passed, 0 failed | 8 s |
| `register_sessions` | 256 | 10 passed, 7 failed | 17 passed, 0 failed | 8 s |
| `reset_bits` | 256 | 0 passed, 1 failed | 28 passed, 0 failed | 12 s |
| `reset_eth_tx_register` | 128 | 13 passed, 1 failed | 13 passed, 0 failed | 10 s |
| `reset_eth_tx_register` | 256 | 13 passed, 1 failed | 13 passed, 0 failed | 12 s |

The aimed unlocks of `reset_eth_tx_fcs` reached the FCS end to within the
quarter bit period of the front-end model: -22.1, 14.5 and 63.3 ns with 128
beams and -24.0, 14.7 and 60.2 ns with 256 beams. The frame at 14 ns was
counted as sent on 0a01e8f. With the RTL of 0a01e8f every RESET write of
`reset_bits` reset its domain 42 to 54 ns after the logged end of its reply,
the request of the second session behind the write of bit 3 was started
before `rst_eth_rx` cleared the ring and was answered, and the retry sent at
once behind the write of bit 0 was lost with the ring.

All 78 top-level runs of the committed cases, simulated at 57d49d0 on the
RTL of 0a01e8f and judged again by the checker of 760d126, pass, as do the
three cases that must fail and the harness self-test. The whole `make test`
was not run.
