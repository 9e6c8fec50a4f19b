configuration,run,sha256
etr,base9,3ed94ba9e6fadcf5ae5e48f90f6e45745f5487afdac882ab34fe6153a8cb1fe9
etr-compact,c40,c81e92108361493df04bf8a8c76d8f6089a6a7123f86a350a82ef7b717d9e568
etr-eco1,eco1,d9f766ebebba7e7b47ac5e4d57e4af093f4fb021722e1b92cf661abadfebb902
etr-eco1-compact,eco1-compact,fe5ea9ee4e9d43f73988660bd1535098e1d2c8c1c4b02b49d8917faea3071070
etr-eco2,base7-eco2,a48d03b7480fc66cac6d053e40f6e29d98b765c8a9d34510bd7cd961c4b0eac7
etr-eco2-compact,c38-eco2,efcb86745d55d62147cb04b557b230c03b5735b24f70bf26dc3b5a07e93fc570
etr-lp,lp8,dbcb9460db46323ffbd810c3492c335b0097fd737cf8db7526e0db6f59c85218
etr90,g8,267f0768d99537386f82e5ab37ea223a67fec46b9d1648c5286bd760feeb2517
