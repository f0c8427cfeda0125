# Release 1.4, the ten-group part shingle10 with the kept groups of reused tags: netlist, DEF and GDS content,
# built under build/g10 (GDS digest without its header dates)
2a68769bc23d6dc47a89469c0146b13b668328dc7864a48aed0d675a9c54c4b9  build/g10/synth/shingle.v
d44b5698a01d9ddc533319769264717d4f36b734d74560f61e5e23c5ae0cc882  build/g10/pnr/final.def
6912169b9e125213c66ec7a39eb17162f5abcb3ad41098b08a948411593aa207  build/g10/pnr/shingle.gds
