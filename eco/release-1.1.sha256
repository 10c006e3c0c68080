40a7cd961cd79433f1884003bcdd58334b199209fecca86ea825e0dd65dbfa85  build/tcf_lane/final.gds
a623d185696096d5f5325a1d97ffb9ad11b48998f3321add64b8ab48a7d19086  build/tcf_top/final.gds
