# A database written out as DEF, for the layout picture
read_db $::env(INPUT)
write_def $::env(OUTPUT)
