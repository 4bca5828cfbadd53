# rtl/slot_reader.v
24s/!adc_reset && //
