# ==============================================================================
# bad_floorplan.def
# Placed design that breaks the floorplan and scan targets
# ==============================================================================

# A bank macro in R0 instead of MX, no mesh macro, 23 pads on the west side,
# a scan flop inside a macro halo, a flop without scan and a signal wire on
# TopMetal1. The floorplan check must fail on each.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dolerite_wrp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2623000 2623000 ) ;
ROW ROW_0 CoreSite 370080 370440 N DO 3922 BY 1 STEP 480 0 ;
ROW ROW_497 CoreSite 370080 2249100 FS DO 3922 BY 1 STEP 480 0 ;

COMPONENTS 26 ;
    - u_core/u_bank0/u_ram0/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 370080 370440 ) N ;
    - u_core/halo_q sg13g2_sdfrbp_1 + PLACED ( 1156000 710640 ) N ;
    - u_core/plain_q sg13g2_dfrbp_1 + PLACED ( 1300000 1000440 ) N ;
    - u_pad_west0 sg13g2_IOPadIn + FIXED ( 140000 330000 ) W ;
    - u_pad_west1 sg13g2_IOPadIn + FIXED ( 140000 415000 ) W ;
    - u_pad_west2 sg13g2_IOPadIn + FIXED ( 140000 500000 ) W ;
    - u_pad_west3 sg13g2_IOPadIn + FIXED ( 140000 585000 ) W ;
    - u_pad_west4 sg13g2_IOPadIn + FIXED ( 140000 670000 ) W ;
    - u_pad_west5 sg13g2_IOPadIn + FIXED ( 140000 755000 ) W ;
    - u_pad_west6 sg13g2_IOPadIn + FIXED ( 140000 840000 ) W ;
    - u_pad_west7 sg13g2_IOPadIn + FIXED ( 140000 925000 ) W ;
    - u_pad_west8 sg13g2_IOPadIn + FIXED ( 140000 1010000 ) W ;
    - u_pad_west9 sg13g2_IOPadIn + FIXED ( 140000 1095000 ) W ;
    - u_pad_west10 sg13g2_IOPadIn + FIXED ( 140000 1180000 ) W ;
    - u_pad_west11 sg13g2_IOPadIn + FIXED ( 140000 1265000 ) W ;
    - u_pad_west12 sg13g2_IOPadIn + FIXED ( 140000 1350000 ) W ;
    - u_pad_west13 sg13g2_IOPadIn + FIXED ( 140000 1435000 ) W ;
    - u_pad_west14 sg13g2_IOPadIn + FIXED ( 140000 1520000 ) W ;
    - u_pad_west15 sg13g2_IOPadIn + FIXED ( 140000 1605000 ) W ;
    - u_pad_west16 sg13g2_IOPadIn + FIXED ( 140000 1690000 ) W ;
    - u_pad_west17 sg13g2_IOPadIn + FIXED ( 140000 1775000 ) W ;
    - u_pad_west18 sg13g2_IOPadIn + FIXED ( 140000 1860000 ) W ;
    - u_pad_west19 sg13g2_IOPadIn + FIXED ( 140000 1945000 ) W ;
    - u_pad_west20 sg13g2_IOPadIn + FIXED ( 140000 2030000 ) W ;
    - u_pad_west21 sg13g2_IOPadIn + FIXED ( 140000 2115000 ) W ;
    - u_pad_west22 sg13g2_IOPadIn + FIXED ( 140000 2200000 ) W ;
END COMPONENTS

NETS 1 ;
    - halo_d ( u_core/halo_q D ) ( u_core/plain_q Q )
      + ROUTED TopMetal1 ( 1300000 1002000 ) ( 1300000 712000 ) ;
END NETS

END DESIGN
