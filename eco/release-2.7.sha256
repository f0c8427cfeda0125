# Release 2.7, the speed grade shingle8_125 on release 2.6's silicon: netlist, DEF and GDS content,
# built under build/g8 (GDS digest without its header dates)
428e890463275e74b7077a4aa0423e0781026238d4303793ba25581c6ebe8aaf  build/g8/synth/shingle.v
403508dc035db6c7a4c160385f14ea747fbaf694f16c1e2374de48ea38f939e4  build/g8/pnr/final.def
07922be204af92bda3a158bf40a1b71ac0ce56f3bcb24ec1493e19fff1b8802a  build/g8/pnr/shingle.gds
