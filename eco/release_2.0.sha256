566ab8546115d32a38e637b75e5b0dc583f823fae9d24ea6b9bccda3ef2f5d46  build/ellsworth_cfa/final/ellsworth_cfa.def
fb842b44a28c405b33f62e2b0cd53084c11fc27fe871e39a5f6e890642b2f21a  build/ellsworth_cfa_x4/final/ellsworth_cfa_x4.def
