# spares that eco/trial16/changes.txt puts to use
spare_g00_inv0
spare_g21_buf0
spare_g36_nor2
spare_g50_oai21
