<!--
===============================================================================
README.md : SDRAM protocol model runs
===============================================================================
-->

# SDRAM Protocol Model Runs

## 1. Release Run

Both Murphi models of `verif/murphi` and their planted faults were run with

    make model

on a 15-core machine, with rumur v2025.02.02-1 (Debian package) and gcc 12.4.0
(`-std=c11 -O2 -mcx16`). The checks use two threads and the planted faults one,
so that the first error found is repeatable. The whole target took 10 min 17 s
of wall time and at most 95 MB of memory, and it passed. The results are
listed below.

| Run          | Constants           | States    | Rules fired | Time  | Result                                   |
|--------------|---------------------|-----------|-------------|-------|------------------------------------------|
| messages     | `FAULT=0`           | 1,076,192 | 5,364,336   | 20 s  | pass                                     |
| pipeline_cl2 | `CAS_LATENCY=2`     | 1,757,848 | 43,914,600  | 162 s | pass                                     |
| pipeline_cl3 | `CAS_LATENCY=3`     | 1,866,212 | 46,629,200  | 148 s | pass                                     |
| messages     | `FAULT=1`           | 6,468     | 17,153      | 0 s   | caught: unexpected word                  |
| messages     | `FAULT=2`           | 2,578     | 7,018       | 0 s   | caught: end before every record arrived  |
| messages     | `FAULT=3`           | 451,757   | 1,690,339   | 5 s   | caught: frame gap without loss           |
| pipeline     | `FAULT=1`, CL 3     | 185,000   | 1,510,900   | 11 s  | caught: refresh late                     |
| pipeline     | `FAULT=2`, CL 3     | 838,165   | 16,975,440  | 109 s | caught: access to an idle bank           |
| pipeline     | `FAULT=3`, CL 3     | 835,813   | 16,960,630  | 106 s | caught: access to an idle bank           |

Every cover point of both models was hit in the passing runs. The last lines
of the CAS latency 3 run read:

    Status:

    	No error found.

    State Space Explored:

    	1866212 states, 46629200 rules fired in 148s.

The runner `verif/murphi/run_model.sh` was seen to fail on each bad input
below: a planted fault run as a check (`FAULT=2` with `pass`), a fault
expected with the wrong error text, an unknown constant (`NO_SUCH=1`), a
`PATH` without rumur, a `timeout` stub returning 124, and a cover point that
is never hit.

## 2. Runs That Decided Something

**Pipeline model size.** The first pipeline model had a request queue of two
entries, data at all four locations and the read latency as CL + 2 return
stages. It was stopped after 30 minutes at 87.6 million states with 18.3
million still queued. A queue of one entry and a single watched location
reached 12.0 million states at the five-minute limit, and removing the return
stages still left 14.4 million at 249 s. Symmetry on banks and rows, with
requests offered straight to lookup, brought the state space to 1.2 million,
explored in 96 s. Rumur's liveness proof then ran at about 1,500 states per
second on 1.9 million open constraints, so the liveness properties were
replaced by two bounded invariants: the refresh wait and the time a request
is held in the issue stage.

| Pipeline model form                          | States                | Time            |
|----------------------------------------------|-----------------------|-----------------|
| queue 2, four locations, return stages       | over 87.6 million     | stopped, 30 min |
| queue 1, one watched location                | over 12.0 million     | limit, 300 s    |
| as above, no return stages                   | over 14.4 million     | limit, 300 s    |
| symmetry, no queue, liveness properties      | 1.2 million, unproved | liveness slow   |
| bounded invariants, CAS latency 3 (release)  | 1,866,212             | 148 s           |

**Request bound.** The first run with the hold invariant failed with "request
held too long" (942,629 states, 57 s), because the cycles inside tRFC were
counted. Once they were left out, it failed again (2,639,698 states, 187 s):
a refresh falling due right after every ACTIVE closed the row each time, so
the request never completed. This cannot happen at a 780-cycle refresh
interval, and the model now keeps 12 cycles between a REFRESH and the next
due time. This is case M-7 of the SDRAM Capture and Replay specification,
section 7.5.

**Bounds.** A run at CAS latency 3 with cover points on every wait and hold
value showed refresh waits of up to 6 cycles and holds of up to 9 cycles,
and no longer ones. The invariants were then set to exactly these limits,
which the release runs pass at both latencies.

**Message model.** The first run failed with "frame gap without loss" after
2,385 states. A replay was started and `rst_sdram` ended it before its first
frame, and the mux, judging the change by the source of the last frame
delivered, let the next live frame through unflagged (M-1). With the loss set
on every change of source, the next run failed the same way at 6.0 million
states (102 s, one thread): two captures spliced by a replay were unflagged
because continuity was judged inside each capture (M-2). The frame index now
counts from `rst_proc`. The model was reduced at the same time (no memory
copy, no status code, index and time modulo 2) and passed with
333,888 states in 5 s.

**Deadlock check.** A hand-planted fault that leaves a stale abort in the
FIFO for ever still passed the liveness property, because a reset could
always empty the FIFOs. Budgets of one abort and two resets, fixed by the
start state, were added. The same fault then failed "everything settles"
(1,035,376 states, 19 s), and the unchanged model passed (1,076,192 states).

## 3. Not Checked

The models leave out what the SDRAM Capture and Replay specification,
section 7, lists, among them the request queue, the read latency, the record
words, the replay timer and the cycles of the reset handshake. The
controller RTL and its testbench (cases T-1 to T-10) are not built yet, so
none of the findings has been checked against RTL.
