# DEF of a database, for make database-picture: PICTURE_ODB in, PICTURE_DEF out
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
