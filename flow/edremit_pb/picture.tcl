# DEF of a database, for the layout picture

read_db $::env(TOP_ODB)
write_def $::env(TOP_DEF)
