# Pictures for the documents

# Both levels of the grade, placed and routed
DOC_PICTURES := $(foreach name,placed routed,doc/pictures/$(TOP)_$(GRADE)_$(name).png doc/pictures/$(TILE)_$(GRADE)_$(name).png)
.PHONY: doc-pictures

# Shrink the layout pictures to the sizes the documents show
doc/pictures/$(TOP)_$(GRADE)_%.png: $(TOP_DIR)/%.png
	convert $< -resize 1000x -strip PNG8:$@

doc/pictures/$(TILE)_$(GRADE)_%.png: $(TILE_DIR)/%.png
	convert $< -resize 500x -strip PNG8:$@

doc-pictures: $(DOC_PICTURES)
