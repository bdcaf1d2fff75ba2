read_db 3_place.odb
write_def 3_place.def
