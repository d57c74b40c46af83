# spares that the change of release 1.4 (eco/single/changes.txt) puts to use, one instance a line. The checks that
# leave spares out count these as design cells when SPARES_USED names this file
spare_g17_flop0
spare_g17_nand2
spare_g17_ao22
spare_g17_oai21
spare_g17_buf0
spare_g18_nor2
spare_g18_oai21
spare_g18_nand2
spare_g18_aoi21
spare_g18_ao22
spare_g32_buf0
spare_g47_buf0
spare_g56_ao22
spare_g56_nand2
spare_g56_inv0
