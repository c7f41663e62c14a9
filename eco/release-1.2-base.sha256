6821fcc863e6ab00f2e3d8291da12d8b853834035ab2490b4cf5a22aa2586f3b  build/mme/eco/mme.def
72624c70b17c0f1cf5cabfdc3379b71864abcd163b4ebac409574c2447ec756b  build/mme/eco/mme.v
483978fe4ee76059153f66902f04aff3808367a9eac8242c965598dd8131230d  build/mme/synth/mme.v
e19699345071e288dbb8482dfd771a0956f51514b6f5620dc48364e8396062d4  build/mme_bank/eco/mme_bank.def
358f260548780e4daaf196764679159ebdb170d16ac58b95cddf8644dab00642  build/mme_bank/eco/mme_bank.v
7e412056ebb3b4579a290180c854dc8b5fc87551b5a6fefcbe6f24369c634ab1  build/mme_bank/synth/mme_bank.v
bdff370b91b860a2b54168115f12cbcc47ee44ddf072a1c7bb9b117a9965db16  build/mme_bank/views/mme_bank.lef
c772fe85c6b4095db25b15da1f444b8393a7db9a0114fcb6ac24d29d0bef87a2  build/mme_bank/views/mme_bank_slow.lib
e9143c256d1e27a17789648a1670e545f4b181066ca8b17dc0dcad4a5c76d360  build/mme_bank/views/mme_bank_typical.lib
337f316e9d648f5d075593df7b0cd724391627d3d05a6393ac57c388a7519778  build/mme_bank/views/mme_bank_fast.lib
