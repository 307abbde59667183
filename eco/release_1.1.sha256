e33dc35ce34d0f2c4a6dbda48cc85e9f68e44d8a7be7e838f2369bad30fbac59  build/ellsworth_cfa/final/ellsworth_cfa.def
b61a821d1e20812cf09a3f6e715c53d01efc1fad6a11341eced076a2da82c2d3  build/ellsworth_cfa_x4/final/ellsworth_cfa_x4.def
