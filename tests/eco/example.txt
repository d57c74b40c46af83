join spare_g59_nand2 A _028073_
join spare_g59_nand2 B _028075_
leave _062971_ Y
join spare_g59_nand2 Y _028076_
net eco_inverted
join spare_g59_inv0 A _028075_
join spare_g59_inv0 Y eco_inverted
leave spare_g59_nor2 A
join spare_g59_nor2 A eco_inverted
