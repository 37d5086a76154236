13e99569096671933ac7ddc9e50ab46e728ba1a198850fa376bb88b5bcd4c3f7  xtc_tile/final.gds
a5f6692510540e1dae92eb950050bb83ec6613742c1a0f6ca20e32a15be7c920  xtc_tile/final.v
5c980fd8c21bd8dc4c51e170d199ef7462e93a5c27f1fb82b3767f75944f9b78  xtc_tile/final.spef
39c6d31d461228e7b7722874d4bd4ba3370da6e92bf38418b9911e175d9fcff5  xtc_tile/final_open.spef
86d0afdffa3b17f1574b7ea6e91fac7c108d92a8829e4f7fbc1b6540ef57113f  xtc_tile/final.def
20e5bdc25c0ddf0e1598e4a5ba45612f74bb251e11fb246a8ede68365ff48afa  xtc_tile/final.odb
d4b11c038a0ab3bc313422a3bd431f1be996004f16915ea3b2087612df0d22b3  xtc_top/final.gds
4354bbad9508934c34e618fa77d09f0fbe3cbffbdb8acc71a8ff722584b3b6b9  xtc_top/final.v
aa0e9085fe16bb09a8904a31cdf2dda0ad7ffd567e57c7cf3bfb2d7cc5d626c9  xtc_top/final.spef
53718fbb8fb6002207da173891dc308e5625beb66169ae41132aa4cb0c900ff7  xtc_top/final_open.spef
e2ab08112eae48fd6fe2b03ca080fe2d66b58e87c16f728de7764d9e3dffae86  xtc_top/final.def
798f29d6b9c991b7d72ab83f344f71125d813c29697b25fd570ad96de363b3ed  xtc_top/final.odb
