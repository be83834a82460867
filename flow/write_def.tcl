# DEF copy of one stage's database
read_db $::env(PGD_ODB)
write_def $::env(PGD_DEF)
