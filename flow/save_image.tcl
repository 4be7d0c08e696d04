source flow/settings_common.tcl

read_kit_lefs
foreach lef [env_or IMAGE_LEFS ""] {
    read_lef $lef
}
read_db $::env(IMAGE_DB)
save_image -width 1600 $::env(IMAGE_PNG)
