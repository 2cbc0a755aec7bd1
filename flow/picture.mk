PICTURE_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_IMAGE ?= $(FLOW_PICTURES)/pca_floorplan.png
METAL_PICTURE_IMAGE ?= build/flow/pca_metal_1_4.png

.PHONY: picture metal-picture

picture: $(PICTURE_IMAGE)

metal-picture: $(METAL_PICTURE_IMAGE)

# doc/images/pca_floorplan.png is a copy of this picture
$(PICTURE_IMAGE): $(PICTURE_DATABASE) flow/floorplan_picture.py flow/pictures.py flow/sram_roles.py
	mkdir -p $(dir $@)
	openroad -python -exit flow/floorplan_picture.py $(PICTURE_DATABASE) $@

# doc/images/pca_metal_1_4.png is a copy of this picture
$(METAL_PICTURE_IMAGE): $(METAL_RESULTS)/6_final.odb $(METAL_BASE)/6_final.odb $(METAL_RESULTS)/6_metal_nets.txt $(METAL_PATCH) \
  flow/metal_picture.py flow/metal_wires.py flow/pictures.py flow/sram_roles.py
	mkdir -p $(dir $@)
	openroad -python -exit flow/metal_picture.py $(METAL_RESULTS)/6_final.odb $(METAL_BASE)/6_final.odb \
	  $(METAL_RESULTS)/6_metal_nets.txt $(METAL_PATCH) $@
