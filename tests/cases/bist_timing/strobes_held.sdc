# BIST strobes held as in the signed-off modes

# Hold the handover and strobes low, which removes every BIST check of the SRAMs
set_case_analysis 0 [get_ports {mbist_en* mbist_men mbist_wen mbist_ren}]
