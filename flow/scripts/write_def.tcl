# DEF of one stage for pictures: FIB_IMAGE_ODB in, FIB_IMAGE_DEF out
read_db $::env(FIB_IMAGE_ODB)
write_def $::env(FIB_IMAGE_DEF)
