# Release 2.8, the low-power revision shingle8_rev3 with the kept groups of reused tags: netlist, DEF and GDS content,
# built under build/g8r3 (GDS digest without its header dates)
839608c0ecfa25b80a62420738c3ccd394b507237f0c785fa1cdd138e756c6db  build/g8r3/synth/shingle.v
309fb8f11fa4226bc6e3b7b3133558c057ccff165464d3adf9caf846ba492dd5  build/g8r3/pnr/final.def
85f1d4127e80fa43fb72cc65e1e664a6a69d8803e5555c9589a705c196f0d74c  build/g8r3/pnr/shingle.gds
