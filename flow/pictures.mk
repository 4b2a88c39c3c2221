# The documents' pictures of both levels at placement and of their clock
# trees on the routed layouts

.PHONY: place-doc-pictures clock-pictures clock-doc-pictures fill-doc-picture doc-pictures

place-doc-pictures: partition-picture top-place
	STAGE=5_place TOP_BUILD_DIR=$(abspath $(TOP_DIR)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/top/picture.tcl \
	    > $(TOP_DIR)/place_picture.log 2>&1 || { tail -5 $(TOP_DIR)/place_picture.log; exit 1; }
	mkdir -p doc/images
	convert $(PART_DIR)/4_place.png -resize 1400x -colors 128 doc/images/ec_partition_placed.png
	convert $(TOP_DIR)/5_place.png -resize 1600x -colors 128 doc/images/gangkhar_ec_placed.png

# $(call clock_picture,LEVEL,DIR,WIDTH)
clock_picture = LEVEL=$(1) TOP_BUILD_DIR=$(abspath $(TOP_DIR)) DEF=$(abspath $(2)/final.def) OUT=$(abspath $(2)/clock_tree.png) \
    WIDTH=$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui -exit flow/common/clock_picture.tcl > $(2)/clock_picture.log 2>&1 \
    || { tail -5 $(2)/clock_picture.log; exit 1; }; \
    grep '^picture:' $(2)/clock_picture.log

clock-pictures: partition-final top-final
	$(call clock_picture,partition,$(PART_DIR),2800)
	$(call clock_picture,top,$(TOP_DIR),4000)

clock-doc-pictures: clock-pictures
	mkdir -p doc/images
	convert $(PART_DIR)/clock_tree.png -resize 1400x -colors 128 doc/images/ec_partition_clock_tree.png
	convert $(TOP_DIR)/clock_tree.png -resize 1600x -colors 128 doc/images/gangkhar_ec_clock_tree.png

# Metal2 of the filled strip across u_part1's east outline
fill-doc-picture: top-gds
	FILL_GDS=$(abspath $(TOP_DIR)/final.gds) FILL_PICTURE=$(abspath $(TOP_DIR)/fill.png) \
	    $(KLAYOUT) -zz -r flow/fill/picture.py > $(TOP_DIR)/fill_picture.log 2>&1 || { tail -5 $(TOP_DIR)/fill_picture.log; exit 1; }
	mkdir -p doc/images
	convert $(TOP_DIR)/fill.png -colors 64 doc/images/gangkhar_ec_fill.png

doc-pictures: place-doc-pictures clock-doc-pictures partition-doc-picture top-doc-picture fill-doc-picture
