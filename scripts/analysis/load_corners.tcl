# -----------------------------------------------------------------------------
# load_corners.tcl
# LVT and SLVT libraries for the analysis corners
# -----------------------------------------------------------------------------

# CORNERS names the corners to define, each one of slow, typical or fast.
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner_tags [dict create slow SS typical TT fast FF]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $library_dir/$file
    }
  }

  # The fakeram views are typical only and serve every corner.
  read_liberty -corner $corner $library_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $library_dir/fakeram7_64x28.lib
}
