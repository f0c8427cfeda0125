# Release 2.8, the low-power revision shingle8_rev3 with the kept groups of reused tags: netlist, DEF and GDS content,
# built under build/g8r3 (GDS digest without its header dates)
07d94b89664ec25148df924c54b60a018479d3da02243429af2cca9fbe2bdf6e  build/g8r3/synth/shingle.v
cb27912ba5e1eff75efec8b774230d7117891d9dad048a4763f5a09d8ac04828  build/g8r3/pnr/final.def
0e3589136e37840b4ac979ad9217e7d16ff682ffe3c8639c27f3197a83c09d89  build/g8r3/pnr/shingle.gds
