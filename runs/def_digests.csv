configuration,run,sha256
etr,base7,5e56d340f6494183972afbb4c38c1c69f6fe2bd630791585580f3fae091ee2ed
etr-compact,c38,2ddf8e416373b51e3f0565f8e9cfc43597cfcf45f7ad3ec8855f917354fd6316
etr-eco1,eco1,d9f766ebebba7e7b47ac5e4d57e4af093f4fb021722e1b92cf661abadfebb902
etr-eco1-compact,eco1-compact,fe5ea9ee4e9d43f73988660bd1535098e1d2c8c1c4b02b49d8917faea3071070
