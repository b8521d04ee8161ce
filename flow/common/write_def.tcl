# A database as DEF, for tools that read no database of this one
read_db $::env(DATABASE)
write_def $::env(DEF)
