a94181e5fef56e2e719a42e06c25068de9dc2f3d2f2e6f29ac3afb3c9adf9174  build/final/gse.def
bac46ea407c146c0462142fd312f837a35e84c3fb826959b79f870243efb2e77  build/final/gse.v
f0b24e266539bbcedcffcbe1eb89e54ff034f9e0ff08b76be2fc2dfca21a8cdf  build/final/gse.gds
