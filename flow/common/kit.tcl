# ASAP7 views for one corner and a list of threshold flavours (L, SL, R)
proc read_asap7_views {platform corner flavours} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    set vt_names {L LVT SL SLVT R RVT}
    foreach flavour $flavours {
        set vt [dict get $vt_names $flavour]
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz] {
            read_liberty $lib
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

