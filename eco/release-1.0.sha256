096f667790e2a4a84fc61d61ea3d5a3a78daa6d30a131ab859153684ead0f297  build/synth/shingle.v
36a49aff883f1571fb5023bac5eb306de4e5b37548b019c850b0d4d4946995d9  build/pnr/final.def
175b58d8304a011ed725c2bb52e21ecfde446656392590ac320edc502483a399  build/pnr/shingle.gds
