# Murphi models of the host command protocol at 457dcbd

We ran `make model` at 457dcbd on 2 cores of the shared machine (Rumur 2025.02.02, generated C built with
gcc 12 `-O2 -mcx16`). Both models pass and every planted fault gives its counterexample. The run took
259 s of wall clock, most of it in compiling the 23 mutant verifiers and in the liveness phases.

| Model | Size | States | Rules fired | Time |
|---|---|---|---|---|
| host_messages | one host with one restart, sequences modulo 4, 2 frames each way, command queue of 2, reply queue of 1 | 1,681,317 | 13,015,773 | 34 s |
| host_control | 2 sessions, sequences modulo 2, queue of 2 records, 1 or 2 operations from 4 command kinds | 1,926,568 | 4,548,090 | 22 s |

```
host_messages                      pass                      1681317     33.9
host_control                       pass                      1926568     21.5
...
PASS every model and mutant as expected
```

## What each model leaves out

- host_messages: commands of more than one operation, bus errors and time-outs, ARP and status packets,
  resets other than emptying the command or the reply queue, and frames older than one command (the
  sequence numbers wrap at 4, and an invariant checks that no frame lives that long while the link keeps
  order).
- host_control: the eth bridge and ADC SPI targets, bus waits longer than one cycle, answers after the
  time-out, gaps between queue words except in IDLE, commands of more than two operations, sequences
  beyond modulo 2, the COMMANDS and RX_ERRORS counters, the time words of each reply, and the cycle at
  which a queue write lands (one after the control block registers it).

## Cutting host_control down

The first version let every environment event (a record arriving, a queue word shown or held back, a bus
wait, an eth_rx or eth_tx reset, a status event) fire between any two cycles, with sequences modulo 4.
It ran past the five-minute limit. We then kept only the inputs whose timing changes the future: records
reach the queue in IDLE or WAIT, queue words flow without gaps outside IDLE, a bus target answers in the
cycle after its request, the reply queue has room unless it is in reset, a status event comes only in IDLE
with the queue empty, and an eth_tx reset starts and ends only while a reply is being written. Sequences
modulo 2 are enough here, since the pipeline model's queue keeps order.

| Step | States | Time | Result |
|---|---|---|---|
| every event on every cycle, sequences modulo 4 | over 37.3 M | 300 s | cut at the limit |
| inputs only where they matter, arrivals in IDLE, COLLECT or WAIT, sequences modulo 2 | 16,463,992 | 263 s | pass, too near the limit |
| write data only on writes (5 commands), ARP and eth_rx reset in IDLE or COLLECT | 9,367,392 | 157 s | pass |
| arrivals in IDLE or WAIT, no gap in IDLE unless a status is pending, status with an empty queue only | 3,955,868 | 50 s | pass |
| a ghost count of executions and two repeat assertions dropped, the repeat rule check covers them | 1,926,568 | 21 s | pass |

The message model passed at its first size (1.68 M states) and was not cut.

## What the counterexamples showed

The device keeps one stored entry, so the protocol is only as good as the order of the path. With a link
that may reorder, a late copy of a write arrives after the host's next command has executed and runs
again (`link_reorders_one_session`, 15 steps), and a command that a run left outstanding lands after the
next run's first write (`link_reorders`). With two hosts at once, a resend after the other session's
command runs again (`two_hosts`). The interface note now requires an order-keeping path, one session with
commands outstanding at a time, and a session number that no earlier run used.

A session number that the device ignores leaves the host waiting for ever, because the stored reply
carries the old session and the host drops it (`session_not_compared`, a liveness failure). A repeat that
the device drops shows up the same way, and a host that never resends deadlocks after one lost frame.

In the pipeline model every planted fault in the repeat store, the reply buffer reads, the reply length,
the room check or the bus time-out gave a counterexample within 1.6 s. The RTL as it stands passes: the
control block takes no queue word from the end of a record to the end of its reply, so a repeat always
waits behind its original.

Three RTL points came from writing the models rather than from a counterexample. They are stated in the
note and left to the owner of `host_control`. We confirmed the first two on the host port with a probe
built from the `host_repeats` harness (kept out of the repository):

- a repeat's reply takes its length from the repeat's own operation count and its body from the stored
  entry, so a reused pair with another count gets a malformed reply;
- after a bus time-out the control block keeps no record of the request, so an answer later than 512
  cycles would complete the next bus operation (`timed_out_request_kept` shows the next request issued
  while the old one is pending);
- the reply to a command that resets eth_tx waits for the release only because the reset reaches the
  reply queue through asynchronous resets one dsp_clk cycle before the room check. The model assumes
  that order, and no timing check covers that path.

| Probe | Seen at the host |
|---|---|
| write 0x0342 under (s, q), then the same pair with two operations | `reply of 44 bytes for 1 operations`, not executed |
| read 0x0340 answered after 600 cycles, then read 0x0341 answered after 100 | first ends with result 1, second returns 0x40, the first one's data |

## Tests from the counterexamples

`tests/run.py unit -k host_repeats` drives the host port into each case: `behind`, `resend`, `late`,
`sessions`, `reuse`, `storm`, `tx_reset`, and `tx_cut`, which resets eth_tx about ten cycles into a
25-word reply, as the pipeline model's reset does. All eight pass (`PASS 8 repeat cases as specified`,
storm: 23 replies and 7 of 30 copies dropped, tx_cut: the reply lost in the queue, no frame cut on the
wire, the resend answered from the stored entry). Each case's main check was seen to fail under
`+bad_expect` 1 to 8, and cases 1 and 2 are in the suite as `host_repeats_neg_behind` and
`host_repeats_neg_late`.

## Checks seen to fail

- `make model` with rumur off the PATH: `FAIL rumur is not installed`, exit status 2.
- `model/murphi/run.py --limit 5`: both models `ran past 5 s`, exit status 1.
- Each of the 23 mutants in `model/murphi/mutants.tsv` must give its named error, and a mutant that
  passes or fails for another reason fails the run (seen with `queue_out_of_order` on two threads, where
  the first error found varied, which is why mutants run on one thread).

## Not run

The top-level suite was not run for this work, and `make model` is not part of CI. The models do not
cover the eth bridge and ADC SPI targets, commands of more than two operations, answers later than the
time-out, the clock-domain crossings of the queues, or the counters.
