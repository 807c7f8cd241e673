# abstract of the block for the chip, with every routing layer that the block uses blocked
# over the whole core, so that its pins and outline alone reach the chip
read_db $::env(VIEW_RESULTS)/$::env(VIEW_STEM).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/puc.lef
