# Model Flow and Reference Model Checks

## 1 Model Flow

`make -C model` (target `all`) runs every model/*.m in turn through model/run_model.sh. The script generates the checker with rumur on two threads and stuck-state deadlock detection, compiles it with `cc -O2 -mcx16 -lpthread`, runs it under a 300 s time-out and prints one line per model with the states explored and the verdict. The outputs go to build/model. `make -C model mutants` builds the copies listed in model/mutants.txt with model/make_mutant.awk and requires each copy to stop on its named error, or to pass where the list says so.

A run fails on each of the cases below. Each was run once on copies under build/model/broken, with the outputs shown.

| Case | How it was made | Output | make |
|---|---|---|---|
| Violation | fence_protocol.m with HOST_ORDERING false | `fence_broken 32273 states 1 s FAIL: page touched after its retire reached the driver` | exit 2 |
| Model rumur cannot read | replay.m with a rule name unquoted | `replay_syntax - states - s FAIL: rumur rejected the model` | exit 2 |
| Time-out | replay.m with TIME_LIMIT=5 | `replay >830000 states 5 s FAIL: time-out after 5 s` | exit 2 |
| Missing tool | RUMUR=rumur-missing | `replay - states - s FAIL: rumur-missing not found` | exit 2 |
| No models | an empty source folder | `no models in ../build/model/broken/none` | exit 2 |

An unreached cover property counts as an error in the checker's status but leaves its exit code at 0, so the script reads the status line as well as the exit code. A checker output with no state count or no status line fails as unrecognised. That case was not produced on purpose.

## 2 Full Run

The full run of `make -C model` took 6 min 46 s of wall time with the three models below. model/pipeline.m is written and recorded elsewhere, and its line is shown only because the target runs it.

```
fence_protocol                    1859120 states       56 s   pass
pipeline                          5327335 states      201 s   pass
replay                            7601280 states      130 s   pass
```

`make -C model mutants` runs 23 copies and took 18 minutes in its last run, most of it in the copies that end on a liveness error or pass. Every copy stopped on its named error or passed as listed, and the target exited 0.

## 3 Reference Model Checks

`make -C tests/ref` builds tests/ref/ref_check.sv with the reference model of translation and fencing in Verilator and feeds it good and bad inputs written from the contract: accesses on the right page and key, a write on the wrong page, a write to a page that no registration holds, a packet executed twice and one older than the last, keys with the wrong generation or reserved bits set, a write of a DMA stamped before an invalidate after that invalidate's retire, a RETIRE message going back, and a key of a retired registration after the index was registered again. A good input must leave the model's error count alone and a bad one must add exactly one. The results are shown below.

```
ref_check: PASS 19 steps, 9 violations flagged by the model
ref: inverted step 2 fails as it must
```

The second line is the `invert` target, which expects the opposite at one step and requires the bench to fail. Every bad input listed was flagged. Reads after a retire, page-crossing accesses, core and SRAM resets and the untranslated host regions were not fed to the model here.
