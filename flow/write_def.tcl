# Placed database to DEF, for the sign-off's early run and the open viewers
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
