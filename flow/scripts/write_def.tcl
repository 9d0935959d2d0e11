read_db $::env(WSU_PICTURE_ODB)
write_def $::env(WSU_PICTURE_DEF)
