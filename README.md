# shortite-lob price-level book appliance

The card takes two market-data channels, each as an A and a B line of UDP
multicast on four gigabit RGMII feed ports, arbitrates the lines by sequence
number, keeps a price-level book for 512 instruments in four book engines at
90 MHz, and publishes conflated five-level snapshots on two gigabit RGMII
output ports. A host configures it and reads its counters over a USB FIFO
bridge. The device is an LFE5U-85F, speed grade 8, CABGA756, and the design
is Verilog built with Yosys, nextpnr-ecp5 and ecppack.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, formats, every rule verification needs, rate and latency budgets |
| `doc/interface.rst` and `doc/interface/` | ports of the card and of each unit, registers, crossings |
| `doc/pins.rst` | pin and bank plan (fixed) |
| `doc/clocks.rst` | clocks, PLL settings, resets and clock crossings |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | Murphi models of arbitration and of the engine's message path |
| `runs/` | records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls, is:

    make ci

It lints every unit, checks the pin plan against the package tables, runs
the model's unit tests, the engine testbench and the top-level testbench in
their short forms, synthesizes the whole card and packs it for the device,
and runs the planted faults. It ends with a line `N passed, N failed`.

| Target | What it does | In CI |
|---|---|---|
| `make lint` | Verilator lint of each unit and of the card | yes |
| `make pins` | pin plan against the Trellis package tables | yes |
| `make model-test` | model unit tests | yes |
| `make engine-short`, `engine-full` | engine testbench against the model | short |
| `make top-short`, `top-full` | top-level testbench against the model | short |
| `make synth`, `make pack` | Yosys synthesis and nextpnr packing of the card | yes |
| `make faults` | planted faults, each must be caught | yes |
| `make model` | Murphi models | no |
| `make load-study` | table-load study of the level tables | no |
| `make ooc` | each unit out of context at a third above its clock | no |
| `make pnr` | full-size place and route on four seeds | no |
| `make release` | every full-size result from the committed files | no |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results to outlive a fresh clone.

## Status

Figures are from the commit named in each run record under `runs/`.

### Met

### Open

## Known issues
