# Release 2.5, the low-power revision shingle8_rev3 with the port mends: netlist, DEF and GDS content,
# built under build/g8r3 (GDS digest without its header dates)
7c94a499d394f63fe3e3737e1e03f31399050f067e2a331cefa15b6607ea1e68  build/g8r3/synth/shingle.v
3df6467798467c8da264838a0405ebafccc2d06845f44ff39e3d2ab663eb69b0  build/g8r3/pnr/final.def
7781e0f89d8ff846cd2934c078620f81ff0eaf0e2810b49ff980fa61c0bc50b0  build/g8r3/pnr/shingle.gds
