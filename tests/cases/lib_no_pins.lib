library (empty) {
}
