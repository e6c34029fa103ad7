# Spare cells that ECO 2 connects (flow/eco2_edit.tcl, doc/plan.rst section ECO 2)
spare_19_nor2_1
spare_19_aoi21_1
spare_19_inv_1
