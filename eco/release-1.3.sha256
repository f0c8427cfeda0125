# Release 1.3, the ten-group part shingle10 with the port mends: netlist, DEF and GDS content,
# built under build/g10 (GDS digest without its header dates)
8496ecbbec4b7faa80298cec9d2cf240836fb987c27e91f1a39b7171b6471e26  build/g10/synth/shingle.v
dbbda1547fe4e366e186d5fc1e1975b5a1a2403b8ecabcdc0d8c8d5cc137d818  build/g10/pnr/final.def
6a4d2a86ee662a3c623fac393f1075adde2b91f6dc089905f2dfb49dd455c5e0  build/g10/pnr/shingle.gds
