a44cbed92135cecbf38d3fc78df857f164d60a069d97ac5ae9742fe1cd134187  build/eco1/synth/shingle.v
61f8a3d5b78717e50c6bd7c1b5dc92b5122ba6232c3f4d276048f7e688cdafd9  build/eco1/pnr/final.def
c98778cc2fff7ff2b24a8cad0bf05c053404d3287cc270fc768752dca8201b3c  build/eco1/pnr/shingle.gds
