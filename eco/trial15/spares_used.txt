# spares that eco/trial15/changes.txt puts to use
spare_g11_inv0
spare_g20_buf0
spare_g37_nor2
spare_g59_nand2
