PICTURE_DATABASE ?= $(METAL_RESULTS)/6_final.odb
PICTURE_IMAGE ?= build/flow/pca_floorplan.png

.PHONY: picture

picture: $(PICTURE_IMAGE)

# doc/images/pca_floorplan.png is a copy of this picture
$(PICTURE_IMAGE): $(PICTURE_DATABASE) flow/floorplan_picture.py flow/pictures.py flow/sram_roles.py
	mkdir -p $(dir $@)
	openroad -python -exit flow/floorplan_picture.py $(PICTURE_DATABASE) $@
