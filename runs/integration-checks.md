# Checks of the Merged Tree, Commit 0f5925c

## 1 Runs

The lost-write fixes, the mover and fence fixes, the pending epoch compare,
the SRAM model and controller timing, the reset tests, the cell passes, the
core structure copies, the link framing with page reads, the ack rule, the
transport recovery rules, the connection write ordering and the release
check fixes were merged into one tree, commit 0f5925c. The runs below were
made on it, each in a checkout of its own, seed 1 unless stated.

| Run | Result | Time |
|---|---|---|
| `make ci` in a clean clone through `.ci/run` (CI=true, empty HOME) | 14 passed, 1 failed: the faults step, F15 newly missed and F01 caught only by its time-out; F15 then listed, not rerun | 53 min on a loaded machine, faults 34 min |
| `make seeds FIRST=1 LAST=100 JITTER=1` | 100 passed, 0 failed | about 10 min with 6 jobs |
| `make directed` | 77 passed, 0 failed, send_range_tail with listed failures only | about 10 min with 3 jobs |
| `make epoch-wrap` | 67,584 invalidates, 1 wrap of E, 16 key rounds, 1,090,800 passed, 0 failed | 163 s |
| `make model` | fence protocol 1,859,120 states, pipeline 5,887,518, replay 3,575,328, all pass | 56, 253 and 50 s |
| `make link-budget` | every checked size within its limit, the present parameters fail | about 1 min |
| `make units` | 0 units failed, table in the specification, section 4 | about 15 min |
| `make rates` | rate_1518 and rate_1323 pass, rate_64 and rate_all_miss fail (runs/rates.md, section 8) | 4 runs of about 4 min |
| `make bounds` | retire bound met, abort bounds met, three cases fail on other checks (runs/bounds.md, section 9) | 7 runs |

## 2 Link Budget

The budget of the reads as built is listed below (`make link-budget`).
Loads are of the link, with the limit of 95.0 % at every size and 80.0 % at
64-byte frames. The case in which every frame crosses a 4 KB page is
reported and not checked.

| Direction | Placement | Worst | At 64 bytes |
|---|---|---|---|
| to host | aligned, worst start in 256 bytes | 91.2 % at 1,485 bytes | 66.0 % (69.3 of 105 bytes) |
| to host | random | 91.6 % at 1,485 bytes | 66.2 % |
| to host | every frame across a page | 108.9 % at 64 bytes | reported only |
| from host | aligned, worst start, random | 92.4 % at 1,455 bytes | 78.3 % (82.2 of 105 bytes) |
| from host | every frame across a page | 98.7 % at 67 bytes | reported only |

## 3 Not Run

Coverage, the gate-level smoke test and the four-state run were not rerun
on this tree (runs/release-checks.md, commit c52268c). The bounds were not
rerun with full timers, and seeds other than 1 were not run for the
directed set, the rates, the bounds and the epoch wrap. Place and route ran
on commit e972563 (runs/pnr-grade8-run10.md).

## 4 Checks of Commits 5310775 and 6ab0a20

The send window, short frame, 4 KB fetch, entry index, DONE, RETRAIN,
withdrawal and pending clear mends, the fetch batch, the document changes
and the directed tests that found the faults were merged into commit
5310775. Commit 6ab0a20 adds the handling of renumbered frames, a register
stage of the send ring's page clamp and the release build mends. The runs
below were made on the commit named, seed 1 unless stated.

| Run | Commit | Result |
|---|---|---|
| directed set | 6ab0a20 | 96 of 99 pass, send_range_tail and window_head_host_retrain with listed failures only, window_head_random_state stops before reset |
| seeds 1 to 100 with latency variation | 6ab0a20 | 100 passed, 0 failed |
| `make unit` | 5310775 | 6 passed, 0 failed, the entry code's testbench among them |
| `make ooc UNIT=transport_engine` | 6ab0a20 | 124.84 MHz routed (104.50 MHz before the page clamp register) |
| `make bounds` | 5310775 | retire worst 1,258 ns, release 0.15 to 3.92 us, the three listed cases fail as before |
| `make epoch-wrap` | 5310775 | 1,100,003 passed, 0 failed, 139 s |
| `make model` | 5310775 | fence protocol 8,171,712 states (245 s), pipeline 7,649,779 (268 s), replay 3,575,328 (47 s), all pass |
| `make link-budget` | 5310775 | pass |
| rate runs | 5310775 and 6ab0a20 | 1,323 to 1,518 bytes and rate_window_1518 pass, rate_64 and rate_all_miss fail at 99.49 % (runs/rates.md, section 9) |
| `make synth` | 5310775 | 49,429 LUT4, 7,670 CCU2C, 205 DP16KD |
| coverage, gate-level smoke test, four-state run | 5310775 | 94.8 %, 2,065 passed, 1,780,000 passed (runs/release-checks.md, section 7) |

A clean clone of 6ab0a20 through `.ci/run` (CI=true, empty HOME) had
passed lint, the pin and case checks, the models, the common and RAM tests,
the unit testbenches and the CI scenario (4,474 passed, 0 failed; the step
took 1,715 s with its bench build) when this record was written, and was
running the planted faults with synthesis beside them; its closing line is
not recorded here. Place and route, `make units`,
`make depth` and `make faults` outside CI were not run on these trees.

The landing CI of commit aee328d, the tree of this section with its
records, passed in 4,729 s.

## 5 Checks of Commit 8171b55

The lost-frame and stale-completion mends, their directed cases and the
document changes were merged into commit 8171b55. The runs are those of
runs/lost-frame-and-stale-completions.md, section 3: the directed set 99
of 103 with three listed failures and window_head_random_state failing,
seeds 1 to 40 with latency variation 39 of 40 (seed 13 failing), the
bounds with the three listed failures, the unit testbenches 6 of 6,
transport_engine out of context 126.18 MHz and synthesis 50,638 LUT4,
7,974 CCU2C and 205 DP16KD.

A clean clone of commit 67c01b2, whose design and testbench are those of
8171b55, passed every step of `.ci/run` (CI=true, empty HOME), with the CI
scenario at 4,489 passed, 0 failed (1,696 s with its bench build). Its
planted-fault step took 2,693 s, because the shared fault build hit the
step's time-out and each row was built on its own. The run ended with
`15 passed, 0 failed` after 4,628 s.

## 6 Checks of Commit 3923882

The router's whole-packet rule, the probe after a failed resend and the
node model's probe checks were merged into commit 3923882. The runs are
those of runs/lost-frame-probe-and-whole-completions.md, section 3: the
directed set 102 of 105 with two listed failures and
window_head_random_state failing, seeds 1 to 100 with latency variation 100
of 100, the bounds with the three listed failures, transport_engine out of
context 125.74 MHz and synthesis 50,897 LUT4, 7,984 CCU2C and 205 DP16KD.

A clean clone of commit 3923882 was run through `.ci/run` (CI=true, empty
HOME). Lint, the pin check and the pin, crossing, hold, flash and depth cases,
the primitive models' testbench, the common modules, the RAM check and the unit
testbenches (6 of 6) passed, and the CI scenario passed at 4,489 passed, 0
failed. That step took 4,359 s, most of it in the bench build, whose largest
generated file doubled with the window self-test (README item 25).
The planted-fault step was still running when this record was written. Its
shared build failed, so each row is built on its own, and the first row
reported (F12) was caught after 697 s. Synthesis and the pack check had not
reported, and no closing line of this run exists.

## 7 Checks of Commit 905921b

Commit 905921b holds the probe reply (runs/probe-reply.md) and the build
changes of runs/ci-time.md. A clean clone of it was run through `.ci/run`
(CI=true, empty HOME) and ended with `ci: 3442 s` and `15 passed, 0
failed`. The planted-fault step runs beside the other steps, so the step
times below overlap, and the run is set by the fault step.

| Step | Time | Step | Time |
|---|---|---|---|
| lint | 51 s | common | 94 s |
| pins | 1 s | rams | 10 s |
| pins-cases | 4 s | unit | 509 s |
| crossing-cases | 1 s | sim | 1,738 s |
| hold-cases | 14 s | faults | 3,441 s |
| flash-cases | 27 s | synth | 885 s |
| depth-cases | 2 s | pack-check | 25 s |
| models | 29 s | | |

The CI scenario passed 4,489 checks with none failed. The fault step caught
15 of the 19 rows, and the misses are the listed F06, F07, F13 and F15. The
pack check placed 78,270 TRELLIS_COMB of 83,640 (93.6 %) and 52,084
TRELLIS_FF. The run is still well over the twenty-minute aim (README item
25).
