# STATUS[2] ERROR_PENDING, in spare_apb_0 beside the AO32 of prdata bit 2
spare spare_apb_0_nor0  NOR2x1  A=_19412_ B=_19351_                                        # STATUS selected
spare spare_apb_0_aoi0  AOI22x1 A1=spare_apb_0_nor0/Y A2=spare_apb_1_nand0/Y B1=spare_apb_0_nor0/Y B2=spare_apb_1_nand1/Y   # not (STATUS and any ERROR bit)
spare spare_apb_0_nand0 NAND2x1 A=_19431_ B=spare_apb_0_aoi0/Y                             # new read value of bit 2

# ANY ERROR BIT, in spare_apb_1 beside the error flags
spare spare_apb_1_nand0 NAND2x1 A=_08223_ B=_08224_                                        # ERROR[0] or ERROR[1]
spare spare_apb_1_nand1 NAND2x1 A=_08225_ B=spare_apb_1_dff0/QN                            # ERROR[2] or ERROR[3]

# ERROR[3] READ, in spare_apb_0 beside the AO32 of prdata bit 3
spare spare_apb_0_inv0  INVx1   A=_19437_                                                  # old read value of bit 3, inverted
spare spare_apb_0_oai0  OAI22x1 A1=spare_apb_0_inv0/Y A2=spare_apb_0_inv0/Y B1=_19354_ B2=spare_apb_1_dff0/QN   # new read value of bit 3

# ERROR[3] CONFIG_WAIT REGISTER
# The W1C gate stands in spare_apb_0, nearest the pwdata[3] pin, because pwdata[3] has no buffer
spare spare_apb_0_nand1 NAND2x1 A=_19582_ B=pwdata[3]                                      # not cleared by an ERROR write
spare spare_apb_1_inv0  INVx1   A=spare_apb_1_dff0/QN                                      # CONFIG_WAIT
spare spare_apb_1_aoi0  AOI22x1 A1=_21795_ A2=_21795_ B1=spare_apb_1_inv0/Y B2=spare_apb_0_nand1/Y   # neither a wait, a reset nor a kept flag
spare spare_apb_1_nor0  NOR2x1  A=_19396_ B=spare_apb_1_aoi0/Y                             # next CONFIG_WAIT
spare spare_apb_1_dff0  SDFHx1  D=spare_apb_1_nor0/Y                                       # CONFIG_WAIT, QN only

# PINS MOVED
pin _31223_ A1 _19432_ spare_apb_0_nand0/Y                                                 # prdata bit 2 read value
pin _31228_ A3 _19437_ spare_apb_0_oai0/Y                                                  # prdata bit 3 read value

# ID 0x56445302, tie readers swapped
pin _31198_ A _10169_ _10170_                                                              # bit 0 from u_bit1
pin _31211_ A _10170_ _10169_                                                              # bit 1 from u_bit0
