# A buffer under a name that no rule knows, created in memory only.
set spare [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spare_buffer_0]
