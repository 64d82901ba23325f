# fromenty-zstd

Production FPGA image of a three-engine Zstandard decompression offload for an
LFE5U-85F, speed grade 7, CABGA554. Frames arrive over an 8-lane LVDS link at
500 Mb/s per lane, are decoded by one of three engines at 75 MHz, and leave as
tagged segments over a 16-lane LVDS link that the engines fill at 1,000 MB/s.
An SPI register port gives status, counters and the error log.

The design is described in `doc/` (reStructuredText, start at `doc/index.rst`).

## Build and test

Test command: `make ci`

`make ci` runs the checks listed in `tests/ci_checks.txt` side by side and ends
with one `N passed, N failed` line. A check listed in `tests/known_misses.txt`
is run, and its failure is reported as a listed miss rather than a failure; a
listed check that passes fails the run, so the list stays true. `.ci/run`
installs the Debian packages that the checks use (`rumur`, `python3-pytest`,
`python3-zstandard`, `zstd`) and checks that the machine image provides Yosys
with `read_slang`, nextpnr-ecp5, Verilator and Icarus Verilog.

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` lint of the whole design |
| `make model-test`, `make generator-test` | reference model and frame generator tests (pytest, against libzstd) |
| `make cases`, `make cases-check` | write the short test frames into `tests/cases/`, or check them |
| `make tb-unit-fse`, `tb-unit-hdr`, `tb-unit-huf`, `tb-unit-exec` | unit testbenches against the model's vectors |
| `make tb-top` | self-checking top-level testbench |
| `make synth`, `make pack` | whole-design synthesis and packing for the device |
| `make model` | Murphi models of the frame life cycle (outside CI) |

## Status

Figures name the run and commit that made them.

## Known issues

