# Release 2.2, the low-power revision shingle8_rev3: netlist, DEF and GDS content,
# built under build/g8r3 (GDS digest without its header dates)
a9a9df11a30b94844f98ca88a4796d6ad4d62add1253aba3c01f37bee97ef125  build/g8r3/synth/shingle.v
477baef5c27568ffeb67f3a2bbcf83952853da79abaebad3f45c25e482ea6b72  build/g8r3/pnr/final.def
0fae4fb9043fcb86be98ae4f2b13361470b093fde890e2710fab26dce2db7a66  build/g8r3/pnr/shingle.gds
