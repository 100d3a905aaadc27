# Pin plan with the transport request moved to the south edge, which the floorplan check must refuse.
set pin_groups {
    {req_*}                               south         0.06 0.30
    {rsp_*}                               west          0.50 1.00
    {m_axi_r*}                            notch_upright 0.00 0.75
    {m_axi_ar*}                           notch_upright 0.75 1.00
    {m_axi_w*}                            notch_level   0.00 0.85
    {m_axi_aw* m_axi_b*}                  notch_level   0.85 1.00
    {ahb_* clk hclk rst_n hreset_n scan_en test_mode scan_in* scan_out*} south 0.30 0.60
}
