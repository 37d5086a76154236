42e3488d8491cc6e7cf9296dfda178c346057c6f5520cb07d8d17ac3fe913aac  xtc_tile/final.gds
9fbcbf50490f94791f6128e99f052db85029851dd591ca83bc34da8853e27d09  xtc_tile/final.v
ca2c9f3d6fd7add5cc736bec259d1ee36966af206de8faad5d1e7f252cbe05f9  xtc_tile/final.spef
fe124e348dbcbb05f49bf5e37a02ea642fe82b99b79d6b2a085ff880eb5c58d2  xtc_tile/final_open.spef
370ab1883902efaefbc67b7b7ac422004a1d8851ea5a772909f8c8212db8cd75  xtc_tile/final.def
8fe35e89c86b6ac73d302f6d0d3007e7c25f25e9390d97c16b0760a9f2dafd06  xtc_tile/final.odb
9a3a860bd326e5c78af3a9f5b093aa9c03e7aaf38887e696b6e5a624818971fa  xtc_top/final.gds
612be90b79f2448a878c084f8850e459ce1b468f589e243ca9f7684d57e0ff6f  xtc_top/final.v
7b5bcf171fc41889987e70aca2b6578219465d254732d08ab7c5a0bfcebdaf2a  xtc_top/final.spef
890e27f4e9f69f33cacf80e282c682ed115c8f820388ec02716c936eda00b792  xtc_top/final_open.spef
f2499c6505ecd440827b79f9cd3617e8eab56d9c2d9b3e3f9981d101786b4080  xtc_top/final.def
a0f6328c6afb741811f06f301cbb68480783eb3f55594bbfeb78b3ba4cfb510b  xtc_top/final.odb
