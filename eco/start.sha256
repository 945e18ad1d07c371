388661578b3c7bc38375237839b7950c92bb507b6d6d1edd75a7b72ca6d5c5c0  ppmrx.def
7582915b4dab7f45a22aca3f0c5bc62c1d08604d10543a55b01b061b7dead403  ppmrx.gds
