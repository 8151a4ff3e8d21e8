06bd1b643273ceeeb702faab4605775fc68f51dc2db0219e1fc3f470eec182c1  build/final/gse.def
dba897037d78cba66c644035c4ef8ea9aa1e9fd26f03daf9396a51dd119b1eeb  build/final/gse.v
b6590c31f7575ba39e461666d5cd0216d33fe82956fbb3d5c7083ba179943018  build/final/gse.gds
