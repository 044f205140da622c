<!--
===============================================================================
README.md : protocol model runs
===============================================================================
-->

# Protocol Model Runs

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

## 3. Register Access Model

The register-access model `verif/murphi/register_access.m` was revised to
the repeat store of one entry per session, least recently used replaced, and
to RESET writes that are answered before their reset is applied. It was run
with its eight planted faults by `make murphi-access murphi-access-faults`,
and again within a whole `make model`, on the same tools and on the model
as committed with this section. The
register-access part took 1 min 40 s of wall time, compilation included,
and at most 225 MB of memory. The whole `make model` took 10 min 38 s and
passed, with the SDRAM figures of section 1 unchanged. It ran before the
start state and the PLL unlock were made to share their procedures, and the
register-access runs repeated after that gave the same figures.

| Run    | Constants | States    | Rules fired | Time | Result                                                    |
|--------|-----------|-----------|-------------|------|-----------------------------------------------------------|
| access | `FAULT=0` | 3,573,035 | 10,497,447  | 45 s | pass                                                      |
| access | `FAULT=1` | 11,584    | 30,442      | 0 s  | caught: reply data of another request                     |
| access | `FAULT=2` | 3,819     | 9,825       | 0 s  | caught: repeat answered without an execution              |
| access | `FAULT=3` | 566       | 960         | 0 s  | caught: operations of two requests interleaved            |
| access | `FAULT=4` | 2,053     | 5,336       | 0 s  | caught: stored reply is that of the last request executed |
| access | `FAULT=5` | 9,092     | 22,821      | 0 s  | caught: stored request executed again                     |
| access | `FAULT=6` | 1,427     | 3,379       | 0 s  | caught: requested reset before its reply left             |
| access | `FAULT=7` | 22,363    | 62,890      | 1 s  | caught: evicted session is not the least recently used    |
| access | `FAULT=8` | 8,467     | 21,128      | 0 s  | caught: requested reset applied while a request executes  |

Every cover point was hit in the passing run, among them "repeat arrives
while its original executes" (107,000 times), "session evicted and its retry
executed again" (408,010), "retry of the RESET write answered from the store
after its processing reset" (19,787) and "reply of the RESET write lost to
rst_eth_tx before its reset" (2,906).

**Model size.** The first revised model let all three clients send two
sequence numbers with one frame each in the device. It passed its checks
with 31,069,741 states in 205 s on two threads, close to the five-minute
limit, and it could never reach "repeat arrives while its original
executes", because no client had a second frame in the device. Client 0 now
sends two sequence numbers with up to two frames in the device, and clients
1 and 2 one sequence number each with one frame, which still evicts an
entry.

| Register-access model form                                  | States     | Time  | Result            |
|-------------------------------------------------------------|------------|-------|-------------------|
| one entry, two clients, two frames each (before)            | 202,225    | 1 s   | pass              |
| two entries, three clients, two sequences and one frame each | 31,069,741 | 205 s | one cover not hit |
| two entries, client 0 two sequences and two frames (now)    | 3,573,035  | 45 s  | pass              |

**Planted faults.** The first form of fault 8 applied the reset in any
state but the queueing of a reply, and failed on reading the undefined reply
state of a RESET write still executing. The fault now lets register access
go idle after queueing the reply, and the check was widened from "waiting"
to "waiting or idle", so that its error names a request that the reset
cuts. Its trace is a retry of the RESET write taken and answered from the
store while the reset waits.

**Deadlock check.** Two copies were changed by hand. In one, client 2 never
receives its replies, and it failed "every host gets every reply" (4,359,082
states, 84 s). In the other, only a requested reset of `clk_eth_rx` is ever
applied, and it failed with a deadlock (336,217 states, 3 s).

**Findings.** The earlier case R-1 (a retry behind another session's request
executed a second time) is answered from the store now, because that session
keeps its own entry. The retry of a RESET write whose session was evicted is
executed again and resets its domain a second time (case R-10), so the
Interface Specification, section 6.4, bounds the retries. Requests that
arrive while a requested reset waits stay in the ring, and a requested reset
of `clk_proc` or `clk_eth_rx` then empties it. The traces of faults 5 to 8
are cases R-6 to R-9 of the specification, section 10.3.

## 4. Whole Records

The message model was revised for the rule that a capture or host write
record cut by `rst_proc` is written whole or not at all (SDRAM Capture and
Replay specification, section 4.5), before its RTL, and `make model` was run
again on the same tools at 7df42c7. Every run passed or caught its fault, and
every cover point was hit. The SDRAM and register-access lines are listed
below.

| Run          | Constants       | States    | Rules fired | Time  | Result                                   |
|--------------|-----------------|-----------|-------------|-------|------------------------------------------|
| messages     | `FAULT=0`       | 4,943,261 | 22,952,118  | 92 s  | pass                                     |
| pipeline_cl2 | `CAS_LATENCY=2` | 1,757,848 | 43,914,600  | 135 s | pass                                     |
| pipeline_cl3 | `CAS_LATENCY=3` | 1,866,212 | 46,629,200  | 128 s | pass                                     |
| access       | `FAULT=0`       | 202,225   | 699,956     | 2 s   | pass                                     |
| messages     | `FAULT=1`       | 4,746     | 12,605      | 0 s   | caught: unexpected word                  |
| messages     | `FAULT=2`       | 2,058     | 5,296       | 0 s   | caught: end before every record arrived  |
| messages     | `FAULT=3`       | 1,759,327 | 5,731,642   | 24 s  | caught: frame gap without loss           |
| messages     | `FAULT=4`       | 4,974,189 | 23,067,222  | 136 s | caught: everything settles (liveness)    |
| messages     | `FAULT=5`       | 3,470     | 10,549      | 0 s   | caught: record written in part           |
| messages     | `FAULT=6`       | 6,451     | 20,156      | 0 s   | caught: record written in part           |

The pipeline and register-access faults were caught as in sections 1 and 3.
A record now travels as a head and a tail, which took the passing run from
1,076,192 to 4,943,261 states (20 s to 92 s, two threads).

**Engine as it was.** With `rst_proc` clearing the command FIFO and the
engine at once (fault 5), the model fails after 3,470 states: the engine has
written the head of a host write record when the reset comes, and the slot
keeps it alone (M-9). With the FIFO left to the engine until its record is
done, but the head written before the tail is in the FIFO (fault 4), a reset
that takes the tail from the client leaves the engine waiting for ever, and
"everything settles" fails (M-10). Both rules are needed together.

**Abort.** With the client free to abort between head and tail (fault 6),
the model fails "record written in part" after 6,451 states: head and abort
fill the FIFO, the engine counts two words and writes the head, then ends the
job on the abort (M-8). The client finishes its record first.

**First run.** The first run of the revised model failed "engine runs only
the client's job" after 7 rules, because the engine finishes a record for a
client that the reset has already cleared. That invariant now leaves out the
time in which the reset waits for the engine.

## 5. Not Checked

The register-access model leaves out what the specification, section 10.3,
lists, among them the operations' data, the ring space in words, the length
of the reset pulse and the cycles of the reset handshakes. The SDRAM models
leave out what the SDRAM Capture and Replay specification, section 7, lists, among them the request
queue, the read latency, the record words, the replay timer and the cycles of
the reset handshake. The
controller RTL and its testbench (cases T-1 to T-10) are not built yet, so
none of the findings has been checked against RTL.
