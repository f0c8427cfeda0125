a44cbed92135cecbf38d3fc78df857f164d60a069d97ac5ae9742fe1cd134187  build/eco1/synth/shingle.v
479c6a9aa19de0b4c9a50b9ce85e2342de034c45d0107aced0ef99a37eec2e4c  build/eco2/pnr/final.def
252680ebb744cf51a9a895d803e58b4d89dfaa4e545f534dece0cfb611d4f327  build/eco2/pnr/shingle.gds
