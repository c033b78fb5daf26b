# Murphi pipeline model with the repeat and bus rules of de0c502, at 18d55a4

The pipeline model now keeps the three rules that host_control gained in de0c502: a repeat is answered
with the stored count and length, no bus request goes out while a timed-out one may still be answered,
and the room check waits while an eth_tx reset is requested. We ran `make model` at 18d55a4 on 2 cores of
the shared machine (Rumur 2025.02.02, generated C built with gcc 12 `-O2 -mcx16`). Both models pass, and
each of the 28 planted faults gives its named counterexample. The whole run took 438 s of wall clock. The
model found no counterexample against the RTL as it stands.

| Model | States at 457dcbd | States at 18d55a4 | Time at 457dcbd | Time at 18d55a4 |
|---|---|---|---|---|
| host_messages (unchanged) | 1,681,317 | 1,681,317 | 34 s | 30 s |
| host_control | 1,926,568 | 6,614,232 | 22 s | 82 s |
| planted faults caught | 23 of 23 | 28 of 28 | | |
| `make model`, wall clock | 259 s | 438 s | | |

```
host_messages                      pass                      1681317     29.5
host_control                       pass                      6614232     82.1
  cover own eth_tx reset during the room wait        hit 2608 times
  cover dsp reset ends the wait                      hit 2368 times
  cover late answer in IDLE                          hit 2368 times
  cover repeat with another count                    hit 9252 times
  cover late answer while held                       hit 6656 times
  cover held operation ends without the bus          hit 6656 times
  cover held request goes out                        hit 19200 times
  no_resend_after_flush            caught                    4688608    122.5  liveness property
PASS every model and mutant as expected
```

## What changed in host_control

The control block side follows the RTL line by line:

- DISPATCH of a repeat loads `op_count` and `emit_last` from `stored_count`, which FINISH writes. The
  specification answers a repeat with the stored count and length.
- `bus_pending` is set by `bus_req` and cleared by an answer or by `domain_down[2]`. ISSUE holds a bus
  operation while it is set, and WAIT issues the held one once it drops. A held operation ends only by
  the time-out, with an error, and a late answer does not complete it.
- `tx_request` stands for `domain_reset[5]`. It is set by a write of the eth_tx bit of DOMAINS, and the
  room check waits on it.

The environment was widened where the new rules need it:

- The bus address that never answered became one that answers only after the time-out, or never. The
  target keeps the request until it answers or a dsp reset drops it. The late answer comes in IDLE, or
  while an operation is held.
- When a command with a bus operation is dispatched while an answer is owed, the environment fixes
  whether that answer comes while the operation is held or not within its 512 cycles. The specification
  then knows the result of the held operation.
- A dsp reset may come in IDLE while an answer is owed. It clears the bus register and drops the answer.
- The host may send its stored pair again with another operation count while the original executes.
- A fifth command writes the eth_tx reset bit. The requested reset reaches the reply queue before the
  request ends, and the queue is released after it. A new assertion fails when that reset cuts the reply
  of the command that requested it.
- Seven cover statements show that each new path is reached. Rumur counts a cover that is never hit as
  an error, and run.py lists the hits.

The queue and reply words now carry the write flag in bit 3 and the result from bit 4, to make room for
the fifth address.

## Cutting host_control down

| Step | States | Time, 2 threads | Result |
|---|---|---|---|
| the three rules, a reuse with any command of the other count at any arrival, every event also while an answer is owed | 15,714,420 | 218 s | pass, too near the limit |
| one reused command per count, the requested eth_tx reset reaching and leaving the queue only in EMIT | 10,955,448 | 165 s | pass |
| reuse only while the original executes, dsp reset only with an empty queue | 10,174,840 | 61 s without liveness | pass |
| while an answer is owed, no status event and only bus commands | 8,050,696 | 48 s without liveness | pass |
| while an answer is owed, also no eth_rx reset and no new host run | 6,614,232 | 82 to 105 s | pass |

None of the events left out while an answer is owed reads or writes the hold. The longest mutant,
`no_resend_after_flush`, takes 122 to 144 s on one thread, against 300 s.

## What the model leaves out

Everything listed in the record of 457dcbd is still left out, except answers after the time-out. The
following are new:

- status events, eth_rx resets, new host runs and commands without bus operations while an answer is
  owed;
- a dsp reset outside IDLE, so neither a reset while an operation is held or in flight nor the refusal
  of dsp addresses during the reset is explored (in the RTL, a held operation then goes out into the
  reset and ends by time-out with an error);
- late answers to writes and late answers from the address that answers in time;
- a late answer in the cycle of the held operation's time-out, which ends like a time-out followed by
  the answer in IDLE;
- the 15-cycle margin of the eth_tx reset path to the reply queue, which the model assumes.

## Planted faults for the new rules

| Fault | Counterexample | Steps |
|---|---|---|
| `repeat_takes_own_count`, a repeat keeps its own count | a write, then the pair again with two operations while the write executes. The reply says 13 words and the stored entry holds 11 | 47 |
| `no_hold_after_timeout`, ISSUE ignores `bus_pending` | the LATE read times out, and the next command's bus write goes out while the read is pending | 56 |
| `late_answer_completes_held`, the late answer ends the held operation | the held write ends with an error when the answer comes, instead of going out | 69 |
| `dsp_reset_keeps_pending`, a dsp reset leaves `bus_pending` set | after the reset the next bus write is still held and fails | 70 |
| `room_check_ignores_request`, no wait on `domain_reset[5]` | the reply starts, and the requested reset then reaches the queue | 20 |

Three old rows follow their rewritten lines: `no_room_check` (the room check now also reads
`tx_request`), `timed_out_request_kept` (the target now forgets a request only when it answers) and
`bus_write_lost` (the write now lands at any answer).

## What failed on the way

- The first full run failed on `failed_operation_issued` (`FAIL 1 checks`). The write issued after a
  failed operation was held with no plan fixed, and the model offered it neither an answer nor a
  time-out, which gave a deadlock. The environment now offers both in that case, and the fault gives
  `written data kept`.
- Keeping ARP requests out while an answer is owed gave a deadlock in COLLECT after an eth_rx reset,
  which only a record start ends, so that cut was dropped.
- The zero-hit check that 8ed852e added to run.py could not fire, because rumur fails the run first. It
  was replaced by the listing, and a copy of host_messages with an unreachable cover gives
  `FAIL host_messages: error: cover "never reached" not hit` and exit status 1.

## Not run

The `host_repeats` unit test and the top-level suite were not run, since no RTL changed. The Model
check paragraph of the interface note still says that the pipeline model lacks these three rules.
