configuration,run,sha256
etr,base13,a16787649eeb9eb66b023eaaa07bc6e56aa4c86f7c73aa4a5e58551a4ef91d20
etr-compact,c44,4dd5e4fa64d1267451fd4907aacc7a5271e212185d8ec46088c0c343db7b05fd
etr-eco1,eco1,d9f766ebebba7e7b47ac5e4d57e4af093f4fb021722e1b92cf661abadfebb902
etr-eco1-compact,eco1-compact,fe5ea9ee4e9d43f73988660bd1535098e1d2c8c1c4b02b49d8917faea3071070
etr-eco2,base7-eco2,a48d03b7480fc66cac6d053e40f6e29d98b765c8a9d34510bd7cd961c4b0eac7
etr-eco2-compact,c38-eco2,efcb86745d55d62147cb04b557b230c03b5735b24f70bf26dc3b5a07e93fc570
etr-lp,lp12,17edecb2f1e21fb1dd6f733cd4f1c991e1db3930a2fd508c52a80fbe6f00f60d
etr90,g12,7f15542c948be7518a6a5008573e57abd7a2215186f6c24f4772d12167f3a41d
