# Release 2.1, the speed grade shingle8_125, keeps release 2.0's layout: its
# netlist, DEF and GDS content are release 2.0's, built under build/g8, and
# only its constraints, its bench copy and its views are its own.
85f77d817a40033e9796e8c3099f12116f9b4e7ae1741830426e7b67a62ac766  build/g8/synth/shingle.v
7d5fdb1b46a78903092b198d7597b5498896805fe9101cd721f15b626de48d04  build/g8/pnr/final.def
97295458483fa54a40bf6b5a8c5c3c5d22fc0a761597b234f946e79aa3d22167  build/g8/pnr/shingle.gds
