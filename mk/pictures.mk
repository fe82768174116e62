# ============================================================================
# pictures.mk
# Layout pictures committed for the documents
# ============================================================================

PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/layout_picture.tcl

.PHONY: pictures
pictures: $(BUILD)/flow/lock_partition/3_place.odb $(BUILD)/flow/serchio_hn/3_place.odb
	@mkdir -p doc/pictures
	PICTURE_DB=$(BUILD)/flow/lock_partition/3_place.odb PICTURE_PNG=doc/pictures/lock_partition_placed.png \
	  PICTURE_WIDTH=500 $(PICTURE_RUN) > $(BUILD)/flow/lock_partition/picture.log 2>&1
	PICTURE_DB=$(BUILD)/flow/serchio_hn/3_place.odb PICTURE_PNG=doc/pictures/serchio_hn_placed.png \
	  PICTURE_WIDTH=600 $(PICTURE_RUN) > $(BUILD)/flow/serchio_hn/picture.log 2>&1
	@test -s doc/pictures/lock_partition_placed.png && test -s doc/pictures/serchio_hn_placed.png

# Routed pictures, one target a level, since the top waits for the partition
.PHONY: picture-partition-routed picture-top-routed
picture-partition-routed: $(BUILD)/flow/lock_partition/6_final.odb
	@mkdir -p doc/pictures
	PICTURE_DB=$< PICTURE_PNG=doc/pictures/lock_partition_routed.png PICTURE_WIDTH=600 PICTURE_ROUTING=1 \
	  $(PICTURE_RUN) > $(BUILD)/flow/lock_partition/picture_routed.log 2>&1
	@test -s doc/pictures/lock_partition_routed.png

picture-top-routed: $(BUILD)/flow/serchio_hn/6_final.odb
	@mkdir -p doc/pictures
	PICTURE_DB=$< PICTURE_PNG=doc/pictures/serchio_hn_routed.png PICTURE_WIDTH=700 PICTURE_ROUTING=1 \
	  $(PICTURE_RUN) > $(BUILD)/flow/serchio_hn/picture_routed.log 2>&1
	@test -s doc/pictures/serchio_hn_routed.png
