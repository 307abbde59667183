# DEF of one stage's database, for the tools that can't read it
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
