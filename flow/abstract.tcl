# slice abstract for the top's floorplan, from the latest slice database

read_db $::env(SLICE_ABSTRACT_SOURCE)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_BUILD)/hlu_slice.lef
