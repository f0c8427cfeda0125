# Release 2.3, the eight-group part shingle8 with the port mends: netlist, DEF and GDS content,
# built under build/g8 (GDS digest without its header dates)
d402245c66b5a161beb6138b7b0dacce5274d061c3327f8b22910256f0b9c494  build/g8/synth/shingle.v
e44d6ced367b95bcacc35c99033f7da50d8180c49b8febafed4eba3b1e870c1e  build/g8/pnr/final.def
6f3a95bbd8e0b447769e3271826e43c6387c2fcae2e25fb180e51d2c0a203792  build/g8/pnr/shingle.gds
