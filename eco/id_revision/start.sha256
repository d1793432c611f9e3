77593c0ba7614638f0f7871a1e61b18ce18d4ad3b5afd169948bc595154508bb  build/eco/spare_cells/final/iqi.def
