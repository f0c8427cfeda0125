# Release 2.8, the low-power revision shingle8_rev3 with the kept groups of reused tags: netlist, DEF and GDS content,
# built under build/g8r3 (GDS digest without its header dates)
7c5b971ac97d218b4fe5d0f2050ae927b7fd2957ec73f28b66182443aa9c5434  build/g8r3/synth/shingle.v
547bcc52fde3d5031a15702bb1e7e0e782bdbef678dc413727b29e134c366921  build/g8r3/pnr/final.def
356136a8a33ac82a4bb5196b063e4e8e9a83e049098c6b34b33d062c6e2af6f6  build/g8r3/pnr/shingle.gds
