# CI Time

## 1 Shared Fault Build

The planted-fault step builds one copy of the top-level testbench in which
every shareable row is a choice made by the run-time fault number. The
driver built it with one compile job and C++ at -O2. Unless
`--output-groups` is given, Verilator 5.046 concatenates its C++ output
into one file per compile job, so with one job the whole fast-path model,
87 generated files of 89 MB, became a single translation unit. That unit
holds the test sequence of tb_top, one coroutine of 209,666 lines
(20.4 MB) that Verilator cannot split. gcc was still compiling it, at 4.0 GB
resident, when the driver's time-out of 1,500 s for one row ended the build.
The driver printed only that the build had failed, and the build log holds
Verilator's warnings and no error.

The failure was reproduced with `plant_faults.py run --id F04 --jobs 1`.
The lines below are from the generated class list of the copy and from the
driver.

```
VM_CLASSES_FAST += \
  Vtb_top_vm_classes_0 \

shared build failed, so each of its rows is built on its own
```

The following changes remove the cause.

- The bench is verilated with `--output-groups 0`, so every generated file
  is compiled alone and the files compile in parallel.
- tb/cxx_opt.mk sets the C++ level by kind of file. The design evaluation
  is compiled at CXX_OPT (-O1), the code that runs once at the start at
  -O0 (Verilator's own default), and every file above 4 MB at -O0 without
  the precompiled header. Alone on one core, gcc takes 87 s for the
  sequence file at -O0 and 997 s at -O1.
- The driver builds the shared copy at -O1. A job that builds a bench is
  allowed 5,400 s for the build (`--build-timeout`), added to the time-out
  of its check where the job runs one. A time-out of the shared build fails
  its rows as not built, and a build error prints its exit status and the
  error lines of the build log before the rows fall back to builds of their
  own.
- A statement that goes on over several lines is joined onto its anchor
  line, and the lines below are left blank. F12 now shares the build. F19
  sets a localparam and is still built alone.

## 2 Testbench Build

The bench was built from an empty folder in the four ways listed below,
each with two compile jobs, on a shared 15-core machine at a load average
of 5 to 15 from other builds. The run times are of the CI scenario on
seed 1, repeated two or three times.

| Output | Evaluation | Once-run code | Sequence file | Wall | CPU | CI scenario |
|---|---|---|---|---|---|---|
| one unit per job (before) | -O2 | -O2 | -O2 | 4,292 s | 7,351 s | 14.5 to 18.7 s |
| one unit per file | -O2 | -O2 | -O0 | not timed whole | 4,950 s in the evaluation files | 16.7 to 18.2 s |
| one unit per file (adopted) | -O1 | -O0 | -O0 | 1,151 s | 2,034 s | 16.0 to 18.3 s |
| one unit per file | -O0 | -O0 | -O0 | 795 s | 1,320 s | 71 to 82 s |

Seeds 2 to 4 with latency variation took 48.5 s in total on the second
build and 50.2 s on the adopted one. Every run printed the same counts and
closing line on each build (4,489 passed, 0 failed on seed 1). The directed
set on the adopted build gave the result recorded for commit 3923882: 102
pass, send_range_tail and window_head_host_retrain fail on their listed
checks only, and window_head_random_state stops before reset (1,123 s with
two jobs).

## 3 Planted Faults

The step was run alone and within CI, with the results listed below. Both
runs caught 15 of the 19 rows, and the four misses are the listed ones
(F06, F07, F13, F15).

| Run | Shared build, one job | Step | CPU |
|---|---|---|---|
| `make faults JOBS=2`, alone | 2,448 s | 2,670 s | 4,801 s |
| clean-clone CI, beside the other steps | 2,411 s | 4,563 s | not measured |

F04, F05, F09, F11, F14 and F17 failed on the same checks as in the
earlier record (Planted Faults, section 2). F18 now fails first on the
stream hold check of an arbiter source, and F12 on another SRAM bus check.
F12 built on its own at -O0 fails with the same line at the same time as
in the shared build:

```
FAIL 247000000: SRAM: FPGA drives the data bus while the SRAM drives it
```

F01 was caught by its check (`all packets delivered`) in 144 and 167 s,
not by the time-out of the unit testbench.

The driver was run on two bad inputs, in copies of the tree. With F06 taken
off the known failures, `run --id F04 F06` ended with `faults: 1 caught, 1
missed, 0 not built` and exit status 1. With `--build-timeout 20`, `run --id
F04 F03` printed `faults: FAIL shared build timed out after 20 s` and ended
with `1 caught, 0 missed, 1 not built` and exit status 1.

## 4 CI Schedule

The faults step starts first and runs beside the other steps, which follow
one another on one job each (JOBS=1 BUILD_JOBS=1). While they run, the
driver runs one job at a time, and two once they are done. Each
step's output is printed in the order of the step list with its own time.
The clean clone of commit 795762f, with the changed files copied over it
before the run, passed `.ci/run` (CI=true, empty HOME) in the times listed
below.

| Step | Time | Step | Time |
|---|---|---|---|
| lint | 60 s | models | 31 s |
| pins | 1 s | common | 110 s |
| pins-cases | 5 s | rams | 12 s |
| crossing-cases | 0 s | unit | 528 s |
| hold-cases | 18 s | sim | 2,282 s |
| flash-cases | 28 s | faults | 4,563 s |
| depth-cases | 2 s | synth | 1,367 s |
| | | pack-check | 35 s |

The run ended with `ci: 4564 s` and `15 passed, 0 failed`. The steps other
than faults took 4,479 s one after another, so both jobs were busy to the
end. The CI scenario passed at 4,489 passed, 0 failed, where its step took
4,359 s in the clean clone of commit 3923882 (Checks of the Merged Tree,
section 6).

## 5 Not Checked

- The CI scenario still has its own bench build. Running it on the shared
  fault build with no fault selected would save one bench build, about
  2,000 s of CPU time, but the scenario would then run on the copy with the
  planted choices instead of the committed RTL.
- The previous order of the steps was not run with the new builds, so the
  gain of the side-by-side schedule is not measured apart from that of the
  builds. Starting the faults lane only when CI_STEPS names it was run on a
  three-step set with a broken LPF only (2 passed, 1 failed, exit 2).
- F18 was not built on its own, so its new first failure is not compared
  with a build of its own.
- The rate runs, the bounds, the epoch wrap and seeds 1 to 100 were not run
  on the -O1 build, so their run time at -O1 is not measured.
- The sequence file is found by its size, and a function of Verilator's
  that grows above 4 MB is compiled at -O0 too.
