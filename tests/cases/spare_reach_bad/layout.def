# Bad input of make spare-reach-bad, written by hand. Cluster 001 lacks its flop, so the output packer's
# register beside it is served by cluster 000, about 40 um to the west.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_warp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 35 ;
    - spare_000_flop SDFHx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 7560 4860 ) N ;
    - spare_000_inv_a INVx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 8910 4860 ) N ;
    - spare_000_inv_b INVx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 9072 4860 ) N ;
    - spare_000_nand2 NAND2x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 9234 4860 ) N ;
    - spare_000_nor2 NOR2x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 9558 4860 ) N ;
    - spare_000_aoi21 AOI21x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 9882 4860 ) N ;
    - spare_000_oai21 OAI21x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 10314 4860 ) N ;
    - spare_000_ao22 AO22x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 10800 4860 ) N ;
    - spare_000_xnor2 XNOR2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 11340 4860 ) N ;
    - spare_000_buf BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 11934 4860 ) N ;
    - spare_000_delay HB2xp67_ASAP7_75t_L + SOURCE DIST + PLACED ( 12204 4860 ) N ;
    - spare_000_tie TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 12474 4860 ) N ;
    - spare_001_inv_a INVx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 48600 4860 ) N ;
    - spare_001_inv_b INVx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 48762 4860 ) N ;
    - spare_001_nand2 NAND2x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 48924 4860 ) N ;
    - spare_001_nor2 NOR2x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 49248 4860 ) N ;
    - spare_001_aoi21 AOI21x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 49572 4860 ) N ;
    - spare_001_oai21 OAI21x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 50004 4860 ) N ;
    - spare_001_ao22 AO22x1_ASAP7_75t_L + SOURCE DIST + PLACED ( 50490 4860 ) N ;
    - spare_001_xnor2 XNOR2x2_ASAP7_75t_L + SOURCE DIST + PLACED ( 51030 4860 ) N ;
    - spare_001_buf BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 51624 4860 ) N ;
    - spare_001_delay HB2xp67_ASAP7_75t_L + SOURCE DIST + PLACED ( 51894 4860 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 52164 4860 ) N ;
    - u_fill_unit.issue_count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 7020 ) N ;
    - u_ring_node.ring_out_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 23760 9720 ) N ;
    - u_out_pack.beat_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 49680 7020 ) N ;
    - u_out_pack.u_gate.u_cell ICGx1_ASAP7_75t_L + PLACED ( 51840 7290 ) FS ;
    - u_out_pack._0412_ NAND2x1_ASAP7_75t_L + PLACED ( 49140 7290 ) FS ;
    - u_fill_unit._1733_ INVx1_ASAP7_75t_L + PLACED ( 9720 7290 ) FS ;
    - u_fill_unit._1734_ AO22x1_ASAP7_75t_L + PLACED ( 10044 7290 ) FS ;
    - clkbuf_3_0_0_core_clk BUFx4f_ASAP7_75t_L + PLACED ( 30240 15120 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 4860 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 7020 ) N ;
    - FILLER_18_120 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 12636 4860 ) N ;
    - DECAP_26_40 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 12960 7020 ) N ;
END COMPONENTS
END DESIGN
