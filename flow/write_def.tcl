# A stage's database as DEF, for readers that take no database
read_db $::env(DB)
write_def $::env(DEF)
