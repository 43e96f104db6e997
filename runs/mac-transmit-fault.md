# Transmit Faults of the CI Scenario on Seeds 2 and 3

## 1 Cause

The CI scenario fails on seeds 2 and 3 because of the transmit capture in the testbench (`tb/ddr_capture.sv`, instanced as `tx_capture` in `tb/rgmii_phy.sv`). The transmit path of the device is not at fault, and no RTL was changed.

The capture places its sample at half a UI after each TXC edge, less the phase of the last data transition (`phase = edge_time - last_change`, reduced modulo `ui`). The UI is taken from the last interval between TXC edges, which is rounded to the 1 ps precision of the bench. At a ref_clk drift of +100 ppm the true half period of gtx_clk is 4.0004 ns, and the measured interval is 4.000 or 4.001 ns. Each UI of constant data therefore moves the phase estimate by up to 1 ps. After about 20 UIs without a transition the estimate falls below `ui - 0.02` and is no longer read as zero, so `wait_time` goes negative. The sample is then taken at the TXC edge itself, ahead of the ODDRX1F update in the same time step, and it returns the previous nibble.

Two cases follow from this.

* TXD and TX_CTL of every port are constant from time zero until the first frame, at about 270.3 us (first data change of `phy1.tx_capture` at 270335029 ps). At the first TXC edge of the preamble `last_change` is still 0, so the phase is the edge time modulo a UI with about 67,000 UIs of rounding error, and it can fall anywhere in the UI. When it falls in the late half, the rising-edge sample reads TX_CTL low and the first preamble byte is lost. This case was traced at seed 2. Because gtx_clk is shared, all four ports fail within 1.4 us of each other.
* Inside a frame, a long run of equal nibbles (zero bytes here) moves the estimate the same way. On port 1 at seed 2 every sample from 148 ns into such a run was taken at the edge (phase 3.979 ns of a 4.001 ns UI), and the frame ended at 271.733 us with a bad FCS. Which byte was misread was not traced.

At seed 1 the ref_clk drift is -1 ppm. Every interval then rounds to 4.000 ns, the estimate does not move, and the fault does not appear. The WRITEs that match no posted send were seen only while the capture was dropping frames, and none were seen with the corrected capture. They are taken to follow from the dropped frames, but that link was not traced.

## 2 Evidence

The capture was traced with `$display` in a copy of the testbench. The lines below are from port 1 at seed 2, which was idle from reset until the first frame. Times of the trace lines are in ps.

```
DBGCAP 200007997 tb_top.phy1.tx_capture rising 1 phase 2.0080 ui 4.0010 last_change 0.0000 wait -0.0075
DBGTX  270319027 tb_top.dut.core.g_port[1].mac.transmitter start token 84e
DBGEV  270335029 tb_top.phy1.tx_capture data change 15
FAIL   271061000: port 1: bad preamble from the device (6 bytes of 0x55, then 0xd5 of 89)
DBGEARLY 271575153 tb_top.phy1.tx_capture rising 1 phase 3.9790 ui 4.0010 since_change 148.0150 wait -1.9785 data 10
FAIL   271733000: port 1: device frame with bad FCS
```

The token gives a 78-byte frame, which should reach the PHY as 90 bytes with its preamble and FCS. The PHY collected 89. After bring-up (2.9 us) neither `gtx_rst` nor a hold of the transmit FIFO changed on any port. With the corrected capture of section 3 the same RTL passes, which rules out an underrun and the framer for these seeds.

## 3 Check With a Corrected Capture

In a copy of the testbench the capture was changed to keep its last phase estimate when the last transition is more than four UIs old, and to measure a new one only from a recent transition. The RTL was the current tree. The CI scenario was run with `+timeout_us=6000` and the results are listed below.

| Seed | ref_clk drift | Bench as committed | Corrected capture |
|---|---|---|---|
| 1 | -1 ppm   | 1176 passed, 0 failed | 1147 passed, 0 failed |
| 2 | +100 ppm | 1234 passed, 57 failed | 1189 passed, 0 failed |
| 3 | +95 ppm  | 1319 passed, 40 failed | 1158 passed, 0 failed |

The committed-bench column was run on the prebuilt testbench, which may predate the last RTL commit. A build of the current tree with the committed capture gave the same 57 failures on seed 2 (1242 passed). The check counts differ between the columns, and the difference was not analysed.

## 4 Open Points

The fix belongs in `tb/ddr_capture.sv`, which is owned by the testbench, and it is not made here. The same capture is used by the host bridge for the device's host link lanes, and its behaviour there was not examined. The corrected capture was not run on the directed tests or on `make -C tb tests`, and it was not seen to fail on a planted fault. The known-issues table of `tests/README.md` still lists the fault as not found.
