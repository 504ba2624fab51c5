# Pocono front end

Pre-silicon prototype of the Pocono memory-semantic SSD controller front end on one LFE5U-85F-8BG756. Host stores arrive over an LVDS link, are combined into 8 KB lines in banked block RAM, and are programmed as 7+1 parity stripes over 16 SLC dies on eight ONFI channels with BCH. The map lives in SDRAM, and trace and the register bus use a USB FIFO bridge. The controller core is ASIC-style RTL on a 55 MHz core clock, and every external interface runs at its full rate in its own clock domain.

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It checks the constraints against the package and bank plan, lints the RTL, runs the reference model's tests and the unit testbenches, runs the smoke cases of the top-level testbench under Verilator, synthesizes the whole design with Yosys, packs it with nextpnr-ecp5 for the LFE5U-85F in the CABGA756 package, and checks that the planted bugs are caught.

Full-size runs are make targets outside CI: `make model` (Murphi protocol models), `make pnr` and `make pnr-seeds` (place and route), `make ooc` (out-of-context unit timing), `make rate`, `make coverage`, `make netlist-sim`, `make fourstate` and `make bitstream`. `make release` runs all of them. Results go to `build/`, which you can point at a folder outside the checkout. A stage reruns only when the content of its inputs changes.

Tools used where they are installed: Yosys, nextpnr-ecp5 and ecppack with the Trellis database, Verilator, Icarus Verilog and Python 3 with pytest. `make model` also needs rumur from Debian's packages.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | specification |
| doc/interface.rst | host interface: frames, registers, trace events |
| doc/unit_interfaces.rst | formats and ports between units |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/pins.rst | pin and bank plan (generated) |
| doc/protocol_models.rst | Murphi protocol models |

## Status

This section is updated with every landing.

## Known issues

