# Release 2.6, the eight-group part shingle8 with the kept groups of reused tags: netlist, DEF and GDS content,
# built under build/g8 (GDS digest without its header dates)
d4584b65d4075e258a81c79fde1bf06356b90c2ea16d3d413fd8bdd7a812ec16  build/g8/synth/shingle.v
49d76878af824ff2f7b71c8714a5182c8b8119a9f149e54254c439f17138f975  build/g8/pnr/final.def
843416e8989f7153a8c38fc43bc897fd7ca59f03b54483576b16e638b14d5b6a  build/g8/pnr/shingle.gds
