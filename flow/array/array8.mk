# 8-lane part
# The top's rules run again in a make of their own, with the 8-lane top module, its build
# folder and its pictures. Every script and setting is the 16-lane top's.
ARRAY8_TOP = dfe_array8
ARRAY8_BUILD = build/$(ARRAY8_TOP)
ARRAY8_VARS = ARRAY_TOP=$(ARRAY8_TOP) ARRAY_BUILD=$(ARRAY8_BUILD) ARRAY_RTL='$(ARRAY_RTL) rtl/dfe_array8.sv' \
    ARRAY_PICTURE=doc/images/dfe_array8.png ARRAY_PICTURE_COLUMN=doc/images/dfe_array8_column.png

.PHONY: array8-synth array8-floorplan array8-place array8-all array8-check-selftest array8-cts array8-route \
    array8-eco array8-final array8-gds array8-picture

array8-synth array8-floorplan array8-place array8-all array8-check-selftest array8-cts array8-route \
    array8-eco array8-final array8-gds array8-picture:
	$(MAKE) --no-print-directory $(ARRAY8_VARS) $(subst array8-,array-,$@)
