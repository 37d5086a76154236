6be3f7e5fdc7802453fa1bfed5860350eb52f3a759824072b0e32e45456c33e9  xtc_tile/final.gds
1c13f2c96377ec4da5ea4a7b3a7708e63f02912682052410dbdfde3e7dbe04c1  xtc_tile/final.v
413c1188364899b07b21238f0437763f6f86534921b349ec7ac98c87a7f5dbcc  xtc_tile/final.spef
3d004e7fc954679cb3814dabe2ee79be5dff4c6d3522628af3bd7404507d7db3  xtc_tile/final_open.spef
96dfaf7b1a95caf802af4dcccca005c5911ecf997af971a429cb7f3fa39f5e1d  xtc_tile/final.def
717c8d50be2d6399f3efc06d01b1a52e6c5f16a54c3bcac3943978858cbeb1a2  xtc_tile/final.odb
b14eb68395c4490d59cda8bc250603670fa97a9e2158062cb03705c50d2270de  xtc_top/final.gds
61e9a3156e2fb667476519f906ba7ee1b3612c2d60f98a3dc627bf75f3658b64  xtc_top/final.v
38ba13918e46f7d99ff761fae25d72606e602acf85c08e71381b65e58a414fdc  xtc_top/final.spef
6635def75245005c386a7c1376ac83d2d8b5bb95a748a3f9f8e04e09e39a124f  xtc_top/final_open.spef
0a140a22647f939d1f89c7ef202a9019f83f913050a4522e543fba599b15e0e6  xtc_top/final.def
eb31e5c86fa1dd6bb9d00e12302d276f5fd5f87a73db527bf8819b6c86bc4e15  xtc_top/final.odb
