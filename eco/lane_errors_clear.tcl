# ECO 2 in metal only: thirteen spare gates of clusters 13 and 18 on release 2.0's lane

# spares and tie nets that the change takes
set spares {spare_13_nand2_0 spare_13_nand2_1 spare_13_nor2_0 spare_13_nor2_1 spare_13_oai22_0 spare_13_inv_1
  spare_13_aoi22_0 spare_13_aoi22_1 spare_18_inv_0 spare_18_inv_1 spare_18_nand2_0 spare_18_aoi22_0 spare_18_aoi22_1}
unset_dont_touch [get_cells $spares]
unset_dont_touch [get_nets {spare_13_high spare_13_low spare_18_high spare_18_low}]
foreach spare $spares {
  foreach pin [get_pins -of_objects [get_cells $spare] -filter "direction == input"] {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
}

# clear decode: reg_valid, reg_write, address 0x05 and write data bit 0
make_net eco2_access_write_n
connect_pin _13527_ spare_13_nand2_0/A
connect_pin net386 spare_13_nand2_0/B
connect_pin eco2_access_write_n spare_13_nand2_0/Y

make_net eco2_errors_bit_n
connect_pin _13544_ spare_13_nand2_1/A
connect_pin _13553_ spare_13_nand2_1/B
connect_pin eco2_errors_bit_n spare_13_nand2_1/Y

make_net eco2_errors_clear
connect_pin eco2_access_write_n spare_13_nor2_0/A
connect_pin eco2_errors_bit_n spare_13_nor2_0/B
connect_pin eco2_errors_clear spare_13_nor2_0/Y

# The count's own reset gates take the clear: rst_n and not clear for the active-high inputs. The
# reset is taken ahead of its buffer tree, since its port budget leaves the path little room.
make_net eco2_errors_keep
connect_pin net1528 spare_13_nor2_1/A
connect_pin eco2_errors_clear spare_13_nor2_1/B
connect_pin eco2_errors_keep spare_13_nor2_1/Y
foreach pin {_27009_/B _27012_/C _27014_/B _27017_/C _27023_/B _27027_/C _27029_/A1 _27029_/B1
    _27036_/B _27039_/B _27044_/A1 _27044_/B1} {
  disconnect_pin net2417 $pin
  connect_pin eco2_errors_keep $pin
}

# and reset or clear for the active-low ones, from the clear decode's first gates in parallel
make_net eco2_errors_wipe
connect_pin net2376 spare_13_oai22_0/A1
connect_pin net2376 spare_13_oai22_0/A2
connect_pin eco2_access_write_n spare_13_oai22_0/B1
connect_pin eco2_errors_bit_n spare_13_oai22_0/B2
connect_pin eco2_errors_wipe spare_13_oai22_0/Y
disconnect_pin net933 _27006_/B
disconnect_pin net933 _27019_/B
disconnect_pin net2380 _27041_/B
disconnect_pin net2380 _27031_/C
foreach pin {_27006_/B _27019_/B _27041_/B _27031_/C} {
  connect_pin eco2_errors_wipe $pin
}

# Bit 0 must load the error event on a clear, so its next-state gates see the count's bit 0 as 0
# during the clear (errors[0] QN forced high) instead of taking a reset.
make_net eco2_count0_n
connect_pin _03204_ spare_13_aoi22_0/A1
connect_pin _03204_ spare_13_aoi22_0/A2
connect_pin eco2_errors_clear spare_13_aoi22_0/B1
connect_pin eco2_errors_clear spare_13_aoi22_0/B2
connect_pin eco2_count0_n spare_13_aoi22_0/Y
make_net eco2_count0
connect_pin eco2_count0_n spare_13_inv_1/A
connect_pin eco2_count0 spare_13_inv_1/Y
disconnect_pin _03204_ _26999_/A
disconnect_pin _03204_ _27001_/A2
connect_pin eco2_count0 _26999_/A
connect_pin eco2_count0 _27001_/A2

# Bit 1 is cleared through its count input, since the reset input of its gate has no free way in
# beside the released wiring: with bit 0 seen as 0, the gate sees bit 1 as 0 too.
make_net eco2_count1
connect_pin _03205_ spare_13_aoi22_1/A1
connect_pin _03205_ spare_13_aoi22_1/A2
connect_pin eco2_errors_clear spare_13_aoi22_1/B1
connect_pin eco2_errors_clear spare_13_aoi22_1/B2
connect_pin eco2_count1 spare_13_aoi22_1/Y
disconnect_pin _13557_ _27004_/A2
connect_pin eco2_count1 _27004_/A2

# writes to LANE_ERRORS and LANE_SCRATCH get a normal response
make_net eco2_scratch_n
connect_pin _13534_ spare_18_inv_0/A
connect_pin eco2_scratch_n spare_18_inv_0/Y
make_net eco2_writable
connect_pin eco2_scratch_n spare_18_nand2_0/A
connect_pin _13545_ spare_18_nand2_0/B
connect_pin eco2_writable spare_18_nand2_0/Y
disconnect_pin _13534_ _26844_/A2
connect_pin eco2_writable _26844_/A2

# bits 0 and 1 of the response take the write data through their own term, write and address 0x06
make_net eco2_write_data
connect_pin _13545_ spare_18_aoi22_1/A1
connect_pin eco2_scratch_n spare_18_aoi22_1/A2
connect_pin net387 spare_18_aoi22_1/B1
connect_pin net387 spare_18_aoi22_1/B2
connect_pin eco2_write_data spare_18_aoi22_1/Y
disconnect_pin _13552_ _26821_/B2
disconnect_pin _13552_ _26831_/B2
connect_pin eco2_write_data _26821_/B2
connect_pin eco2_write_data _26831_/B2

# LANE_ID bit 4, the metal revision, reads 1
make_net eco2_data4_n
connect_pin net387 spare_18_aoi22_0/A1
connect_pin _13542_ spare_18_aoi22_0/A2
connect_pin _13586_ spare_18_aoi22_0/B1
connect_pin _13586_ spare_18_aoi22_0/B2
connect_pin eco2_data4_n spare_18_aoi22_0/Y
make_net eco2_data4
connect_pin eco2_data4_n spare_18_inv_1/A
connect_pin eco2_data4 spare_18_inv_1/Y
disconnect_pin _13586_ _26853_/A1
connect_pin eco2_data4 _26853_/A1
