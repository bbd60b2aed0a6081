# Raiatea-TNR

Raiatea-TNR is a mesh-warp temporal noise reducer for a phone camera ISP.
For every frame it solves a 25 x 17 motion mesh from matched features,
turns each of its 384 cells into a projective transform, warps the previous
output frame onto the current one through a 16-bank tile cache, and blends
each sample with its warped predecessor. It is one flat ASAP7 block, `tnr`,
at 1.5 GHz, with 28 SRAM macros and four warp lanes.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the review
findings with the tests that cover them are in
[doc/design_review.rst](doc/design_review.rst).

## Status

Work in progress; the figures below will name the run and the commit that
produced them.

## Tools

The project needs the installed sign-off command `signoff`, which judges
every result, and the tools named in [tools/README.rst](tools/README.rst)
for synthesis, placement and routing, simulation and equivalence. Verilator,
OpenROAD and KLayout are used as installed.

## Test command

    make ci

runs the unit benches, `signoff run signoff/tnr.toml --only
lock,design,bench,mutants`, the flow at full size as far as it goes, the
early sign-off on the placed layout and the floorplan check. `.ci/run` calls
it.
