# SHA-256 of the routed 3.0 top that eco/trial_top.txt applies to (run release_7, commit 467a6af)
4ba6ac04210bbbdda94fbb995b0c7795e25b0857c11a4d85370d9f0a91de67b2  build/ddc_top/final.def
