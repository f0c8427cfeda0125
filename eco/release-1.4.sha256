# Release 1.4, the ten-group part shingle10 with the kept groups of reused tags: netlist, DEF and GDS content,
# built under build/g10 (GDS digest without its header dates)
0f5c69d935f1e2785269331cf068f905c9c9e18b356581ccd7a5e37646c57813  build/g10/synth/shingle.v
c6e51cadda2256cf920e60314cea8728c5742f99abfd61e23dbc86f43f760c7d  build/g10/pnr/final.def
0a5e7d04bd8ae4bcddffd479906156d2795c4c9c328e799763e31d8e69c7a0a1  build/g10/pnr/shingle.gds
