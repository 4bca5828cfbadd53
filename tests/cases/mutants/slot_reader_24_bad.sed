# rtl/slot_reader.v
24s/east_slot \&\& fifo_nonempty/fifo_nonempty/
