net,layer,x_um,y_um,current_ma
VDD,TopMetal2,679.0,38.31,49.44
VDD,TopMetal2,2037.0,38.31,50.38
VDD,TopMetal2,3395.0,38.31,39.78
VDD,TopMetal2,679.0,1916.37,41.02
VDD,TopMetal2,2037.0,1916.37,43.34
VDD,TopMetal2,3395.0,1916.37,45.62
VSS,TopMetal2,679.0,60.81,51.95
VSS,TopMetal2,2037.0,60.81,51.21
VSS,TopMetal2,3395.0,60.81,39.68
VSS,TopMetal2,679.0,1938.87,40.60
VSS,TopMetal2,2037.0,1938.87,42.63
VSS,TopMetal2,3395.0,1938.87,43.49
