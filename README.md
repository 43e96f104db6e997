# hazelton-rnic

SystemVerilog image of a four-port gigabit RDMA adapter for the Lattice
LFE5U-85F in the CABGA756 package. The adapter moves data between controller
memory, reached over a source-synchronous LVDS link to the host bridge, and
four acquisition nodes on RGMII Ethernet, without a CPU copy. Memory keys are
checked against an ECC-protected key table, pages are translated through
tables in external synchronous SRAM, and deregistration is fenced by a global
epoch stamped on every DMA.

The design is described in `doc/specification.rst`, its ports, registers and
request collisions in `doc/interface.rst`, and the answers to the design
review in `doc/design_review.rst`.

## 1 Layout

| Folder | Contents |
|---|---|
| rtl/ | synthesizable units, `rnic_top` is the device top level |
| constraints/ | pin and clock constraints (LPF), written by `scripts/gen_lpf.py` |
| sim/ecp5/ | behavioural models of the ECP5 primitives that the design instantiates |
| sim/common/ | testbenches of the common modules, the clock unit and the primitive models |
| sim/gate/ | cell models for the gate-level smoke test |
| tb/ | top-level testbench: PHY and node models, host bridge, SRAM model, reference model |
| tests/unit/ | unit testbenches of the arbiter, router, register bridge, key table and fence |
| tests/ref/ | checks of the reference model on good and bad inputs |
| tests/cases/ | directed scenarios, model counterexamples, bad reports for the checkers |
| tests/pins/ | bad constraint files for the pin checker |
| model/ | Murphi models of the fence protocol, the hub-to-fence pipeline and the replay protocols |
| flow/ | post-route checks (clock networks, crossings, placement picture), lint waivers |
| scripts/ | generators, the pin checker, the planted-fault driver |
| runs/ | short records of the runs that decided something |

## 2 Build and Test

The tools are Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13 and rumur 2025.02.02 (Debian package
`rumur`). `build/` holds every output and is never committed. Every staged
step is keyed by the hash of its inputs, not by file dates.

The test command is `make ci`, which CI runs through `.ci/run`. It lints
every unit, checks the pins against the package database, runs the common,
unit and top-level testbenches, plants the faults of `tests/faults.tsv` and
expects a check to catch each, synthesizes the whole design and packs it
against the LPF. Its last line counts the steps as `N passed, N failed`.

| Target | What it does |
|---|---|
| `make ci` | the CI set |
| `make lint` | Verilator -Wall on every module |
| `make pins` | pin plan check against the package database |
| `make unit` | unit testbenches |
| `make faults` | planted faults, each must be caught |
| `make sim` | top-level testbench, CI scenario |
| `make model` | Murphi models, outside CI |
| `make synth` | Yosys synthesis of `rnic_top` |
| `make pnr SEED=n SPEED=8` | nextpnr-ecp5 place and route with the LPF, clock-network and crossing checks, placement picture |
| `make pack` | bitstream |
| `make ooc UNIT=name` | one core unit out of context at 107 MHz |
