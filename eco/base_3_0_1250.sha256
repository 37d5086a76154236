3d29b8e5d465e6883162b7b2036a7eeb7da7d4381e5065f3d32e26d33a6555a9  xtc_tile/final.gds
da475ccd7921c5f8244888b45bb36a7a7b7229f6a07b6c0bb3cd265119fcade9  xtc_tile/final.v
91039664c7591ce5b1c6a0a7644c2dce36fb2c52849cdb7622b04dc31704cc8d  xtc_tile/final.spef
b098aa751b9b2e2af8be7f1ef3e0926ce2268e004a703bb2fa90bdebdff3c18e  xtc_tile/final_open.spef
0425d9b62cd21d6fc734c4c18f0d14733e7e7a715fd05b85d25febcbbfb3079a  xtc_tile/final.def
bc7f37f4e438a8795dd4e0a27406327cad6c46788d1d4f2bdd0b1487211d9408  xtc_tile/final.odb
406178f78e6988834e895accd50f6cf719cc2128fd2cccf47901629779c914a3  xtc_top/final.gds
3a6cf932452981078ac6458b75953bafbd3a3d14d0fe3e823ed38154ad64acea  xtc_top/final.v
4495fc5655fdb051aab8e2d4de8786c8e32814a71f86c4fa21729ad3c3e5fdf6  xtc_top/final.spef
bd2977909db1543de946188060cba474c63a19a5bb4452c3cd0e086a20819bfc  xtc_top/final_open.spef
5f500d962fcdf9e972f13c8f8cb2b9685b8e29622e3aa81171f044e866129188  xtc_top/final.def
0a408b2e0326aeed7d133e31a6d53b2de4d4140856cb3af6ddd1202d41bb4aa6  xtc_top/final.odb
