configuration,run,sha256
etr,base7,5e56d340f6494183972afbb4c38c1c69f6fe2bd630791585580f3fae091ee2ed
etr-compact,c38,2ddf8e416373b51e3f0565f8e9cfc43597cfcf45f7ad3ec8855f917354fd6316
etr-eco1,eco1,d9f766ebebba7e7b47ac5e4d57e4af093f4fb021722e1b92cf661abadfebb902
etr-eco1-compact,eco1-compact,fe5ea9ee4e9d43f73988660bd1535098e1d2c8c1c4b02b49d8917faea3071070
etr-eco2,base7-eco2,a48d03b7480fc66cac6d053e40f6e29d98b765c8a9d34510bd7cd961c4b0eac7
etr-eco2-compact,c38-eco2,efcb86745d55d62147cb04b557b230c03b5735b24f70bf26dc3b5a07e93fc570
etr-lp,lp8,dbcb9460db46323ffbd810c3492c335b0097fd737cf8db7526e0db6f59c85218
etr90,g4,4f98a28db4fbfacf3fc414208cb3212e8760611cfed4cf1bcce8a2f7058bf598
