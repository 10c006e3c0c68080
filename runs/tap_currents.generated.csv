net,layer,x_um,y_um,current_ma
VDD,TopMetal2,733.3,38.31,55.71
VDD,TopMetal2,2200.0,38.31,56.84
VDD,TopMetal2,3666.7,38.31,29.13
VDD,TopMetal2,733.3,2082.69,41.49
VDD,TopMetal2,2200.0,2082.69,50.17
VDD,TopMetal2,3666.7,2082.69,37.15
VSS,TopMetal2,733.3,60.81,59.28
VSS,TopMetal2,2200.0,60.81,56.85
VSS,TopMetal2,3666.7,60.81,26.70
VSS,TopMetal2,733.3,2105.19,40.01
VSS,TopMetal2,2200.0,2105.19,51.72
VSS,TopMetal2,3666.7,2105.19,35.93
